Power
=====

The block's power targets are ratios of standard-cell power at TT, measured on the routed
design with the activity of three runs of the top-level testbench. Full load is pass 1 of the
busy ``workload`` scene with every lane valid, preview is pass 1 of a smaller scene with one
vector group every four cycles, and idle is a window between passes with both clocks running
and no traffic. Preview must stay at or below 40% of full load and idle at or below 15%.

We split power as Low-Power Deep Sub-Micron CMOS Logic does in chapter 3. Functional power
(section 3.2) charges the circuit's nodes on behalf of the logic, and parasitical power
(section 3.3) is leakage (section 3.3.1) and short-circuit current (section 3.3.2). The
Liberty views give three parts per cell. Switching power charges the nets that a cell drives
and is functional power. Internal power is the energy inside the cell, which holds both the
charging of its internal nodes and its short-circuit current, so the short-circuit part
cannot be taken out and is counted with the functional power. Leakage is the parasitical
power that remains when nothing toggles.

Routed results
--------------

Run P15 is the release's routed database (the current floorplan). Its standard-cell power
at TT with the flow's extracted parasitics, from ``make power-breakdown``, and its static
drop at full load from the whole sign-off run (``ir``, feed points under each bump pad):

=========  ============  =========  ========  =======  =======  ========  ======  ========  ========
case       window (ns)   switching  internal  leakage  total    of full   clock   VDD drop  VSS drop
=========  ============  =========  ========  =======  =======  ========  ======  ========  ========
full load  1,804-10,002  9.280      19.930    0.628    29.836   100%      14.471  2.567%    1.43%
preview    1,804-9,989   4.471      8.815     0.665    13.950   46.8%     8.135   not run   not run
idle       5,972-7,973   0.054      0.355     0.728    1.137    3.8%      0.661   not run   not run
=========  ============  =========  ========  =======  =======  ========  ======  ========  ========

Figures in mW. ``scripts/power_ratio.sh`` reads the same windows to 46.6% and 3.8%. The
sign-off drop draws each SRAM's Liberty power plus the figure that the requirements give
it for IR, 6.31 mW for a line memory and 73.2 mW for the whole block (an estimate, since
the macro models are typical-only). VDD's worst (18 mV) lies beside the upper line memory.
Run IR1 rebuilt the grid over the line memories on a copy of P15 and read 2.028% on VDD and
1.214% on VSS. The drop at 1.25 times full-load power has not been run. The tree from the
root gate to the group gates takes 5.102 mW at full load, 5.073 mW in preview and 0.039 mW
in idle. The P10a breakdown below, on the previous floorplan, explains these figures.

Windows and figures
-------------------

Each window is bounded by figures that the testbench prints, and ``scripts/power_ratio.sh``
(``make power-ratio``) turns the run's activity into the ratios. ``make power-breakdown``
reads the same three windows and splits them by clock-tree level, unit and component
(``scripts/power_breakdown.sh``). Every figure below is from run P10a, an older floorplan,
on its final database with the parasitics extracted by the flow.

.. list-table:: Standard-cell power at TT, run P10a (mW)
   :header-rows: 1
   :widths: 10 20 9 9 9 9 8 12 14 10

   * - case
     - bench window
     - switching
     - internal
     - leakage
     - total
     - of full load
     - clock network
     - SRAM (fakeram Liberty, estimate)
     - static IR
   * - full load
     - ``workload``, ``full_load_start_ns`` to ``full_load_end_ns`` (1,804 to 10,002 ns)
     - 9.337
     - 20.510
     - 0.502
     - 30.347
     - 100%
     - 14.948 (49.3%)
     - 30.762
     -
   * - preview
     - ``preview``, ``preview_start_ns`` to ``preview_end_ns`` (1,804 to 9,989 ns)
     - 4.420
     - 9.127
     - 0.533
     - 14.077
     - 46.4%
     - 8.575 (60.9%)
     - 30.793
     -
   * - idle
     - ``idle``, ``idle_start_ns`` to ``idle_end_ns`` (5,972 to 7,973 ns)
     - 0.054
     - 0.387
     - 0.590
     - 1.031
     - 3.4%
     - 0.699 (67.8%)
     - 1.160
     -

The totals are sums over instances and agree with the tool's own group totals within 0.5%.
``power_ratio.sh`` reads those group totals to three digits, which gives 30.30, 14.10 and
1.03 mW, so it prints 46.5% and 3.4%. The clock network is every buffer, inverter and clock
gate between a clock port and the register clock pins. Registers are counted with their
units.

The SRAM column is the fakeram Liberty's figure, which charges 1.345 pJ on every edge of a
macro's clock whether or not the macro is enabled. That is why preview shows as much as full
load. The specification gives the nine macros 12.0 mW more for the IR analysis (2.0 mW for
each 256x128 and 0.8 mW for each 128x64), which sign-off's ``ir`` adds to their Liberty
power (run IR1). Neither figure enters the ratios, which count standard cells only. In idle the macro clocks are
gated and only their leakage remains.

Idle is 3.4% of full load and meets its target. Its functional power comes from the free
clock (0.406 mW, the tree from the port to the root gate and the always-on flops) and the
ring clock, and the rest is leakage, as the plan expects.

Clock tree by level
-------------------

The core clock passes three gate levels: the root gate, a unit gate per unit and the
register-group gates that synthesis infers from load enables. A gate's internal power and
leakage belong to the level at its clock input, and the switching power of the net that it
drives belongs to the level below.

.. list-table:: Clock network by level, run P10a (mW)
   :header-rows: 1
   :widths: 40 12 12 12

   * - level
     - full load
     - preview
     - idle
   * - free clock, port to root gate and always-on flops
     - 0.406
     - 0.406
     - 0.405
   * - root gate to the group gates (835 cells)
     - 5.478
     - 5.449
     - 0.043
   * - group gates to registers (3,514 cells)
     - 9.027
     - 2.682
     - 0.214
   * - ring clock
     - 0.038
     - 0.038
     - 0.037

Below the group gates preview costs 30% of full load, close to its share of the traffic. The
part between the root gate and the group gates costs the same in both, because every gate
at the root and unit levels passes every edge of both windows. In preview that part alone
is 39% of the standard-cell power.

.. list-table:: Root gate to group gates by unit gate, run P10a (mW, whole cells)
   :header-rows: 1
   :widths: 30 12 12

   * - unit gate
     - full load
     - preview
   * - ``u_cg_label`` (labeller and table)
     - 2.164
     - 2.129
   * - ``u_cg_stats``
     - 1.652
     - 1.639
   * - ``u_cg_front`` (stream input, lanes, kept, lsq)
     - 0.893
     - 0.866
   * - trunk, root gate to the unit gates
     - 0.659
     - 0.659
   * - ``u_cg_nbhd``
     - 0.321
     - 0.319
   * - ``u_cg_out``
     - 0.214
     - 0.215

Units
-----

Logic and buffers are counted with the registers that they feed. The clock network is kept
apart.

.. list-table:: Standard cells by unit, run P10a (mW)
   :header-rows: 1
   :widths: 20 12 12 12 12

   * - unit
     - full load
     - preview
     - idle
     - preview of full
   * - clock network
     - 14.948
     - 8.575
     - 0.699
     - 57%
   * - ``u_labeler`` (with the table)
     - 4.334
     - 1.586
     - 0.229
     - 37%
   * - ``u_lsq``
     - 3.548
     - 1.682
     - 0.020
     - 47%
   * - lanes
     - 3.371
     - 0.814
     - 0.015
     - 24%
   * - ``u_stats``
     - 1.175
     - 0.329
     - 0.024
     - 28%
   * - ``u_stream_in``
     - 1.075
     - 0.278
     - 0.006
     - 26%
   * - ``u_map_out``
     - 0.638
     - 0.247
     - 0.001
     - 39%
   * - ``u_nbhd``
     - 0.608
     - 0.155
     - 0.003
     - 26%
   * - ``u_kept``
     - 0.496
     - 0.325
     - 0.016
     - 66%
   * - the rest
     - 0.157
     - 0.088
     - 0.017
     -

Most units spend about a quarter of their full-load power in preview, as the traffic does.
``u_lsq`` (47%) and ``u_kept`` (66%) keep more, for reasons that the next section gives. The
RTL of ``u_lsq`` has changed since P10a for that reason.

Preview
-------

In the preview window the root gate's enable is high in every cycle, and so is each of its
terms: ``vec_ready`` (high while the input buffer can take a group, which at one group in
four is always), and the root hold flop, which follows the front and output unit enables,
and those follow the pass state. Removing ``vec_ready`` from the root enable would therefore
change nothing in preview. Neither would enables that follow each unit's own work at the
front: in simulation of the preview window some stage of the stream input, lanes, kept or
lsq holds a group in every cycle, because the front is deeper than the four cycles between
groups.

The units behind the front are emptier. Stats has work in 13% of preview cycles, the
labeller and the neighbourhood at least 73%, and the output at least 47% (the last two from
the union of their stage valids, which leaves out some internal state, so they are lower
bounds).

``u_lsq`` kept 47% of its full-load power in preview for a reason of its own. Its first two
stages loaded zeros on the edge after every group, so that the accumulators could take their
held carries on any edge, and at one group in four each sum bit then changed twice a group
instead of once. They now load zeros only after the frame's last group, which is the only
time the accumulators take carries without a group. In RTL simulation the unit's nets toggle
1.84 million times in the preview window against 4.16 million before, and 7.21 against 7.22
million at full load. In ``u_kept`` (66%) the flops take a third of their full-load power, but
its logic and placement buffers take 0.165 mW in preview against 0.017 mW at full load. Most
of that hangs on ``take``, which selected all 256 bits of the lookup ports and toggles with
every group in preview. The ports now select on ``stall_kept``, which never meets ``take``
and is steady in a vector pass.

A stats unit gate that opens within a pass only while stats has work (a closure or merge
arrives, a queue, the walker, a bank or a pulse register still holds something, or the
resolve is running) saves the most. It passes the bench and coverage but not the mutant
check, because a wake stuck high changes no output and the check cannot prove it, so it is
kept apart from the RTL (run record A02).

.. list-table:: Estimates from run P10a's routed figures (mW)
   :header-rows: 1
   :widths: 36 14 14 14

   * - figure
     - full load
     - preview
     - idle
   * - standard cells, P10a
     - 30.347
     - 14.077
     - 1.031
   * - ``u_lsq`` zeros after the last group only, saved
     - 0
     - 0.78
     - 0
   * - standard cells with the ``u_lsq`` change
     - 30.35
     - 13.30
     - 1.03
   * - of full load
     - 100%
     - 43.8%
     - 3.4%
   * - stats unit gate open, share of cycles (RTL simulation)
     - 68.5%
     - 13.4%
     - 0%
   * - ``u_cg_stats`` branch saved by the stats wake
     - 0.521
     - 1.420
     - 0
   * - standard cells with both
     - 29.83
     - 11.88
     - 1.03
   * - of full load
     - 100%
     - 39.8%
     - 3.5%
   * - stats SRAMs with the stats wake (fakeram Liberty)
     - 7.89
     - 1.96
     - 0.52

The ``u_lsq`` figure takes the unit's routed preview power to a quarter of its full-load
power, as its toggles now are (25.5%). Scaled by the fall in toggles alone it would save
0.94 mW. The stats figure scales the branch's routed power by the share of cycles that the
gate passes and assumes that the tree below it is unchanged. Neither has been checked on a
layout, and the cells of the group-gate tree that ``u_lsq`` no longer clocks twice a group
are not counted. The stats SRAMs take 11.29, 11.28 and 0.52 mW in P10a.

With both changes preview comes to about 40% of P10a, too close to count as met before a
layout run.

RTL changes after P15
---------------------

The tree above the group gates also fed sinks that never needed an edge in preview. The 32
row gates of the kept flags, the row buffer's gate and its 34 ungated flops sat on the front
unit clock, 51% of that branch's clock-pin load, although the flags change only in reset and
at the resolve. They now have a unit gate of their own (``u_cg_flags``). The labeller's 90
``reference`` flops took every edge of its unit clock, because synthesis shared their
feedback mux with ``compare_to`` and dropped their load enable. ``compare_to`` is now written
as and-or, and the flops sit behind the group gate of ``fire``.

The estimate below starts from P15's routed figures. A branch of the tree is P10a's figure
scaled to P15's tree total, and a change saves the share of the branch's clock-pin load that
stops switching (by Liberty at TT, 2.19 fF for a group gate, 0.47 fF for a flop and 25 fF for
an SRAM), in the cycles where it stops. No layout holds these changes.

.. list-table:: Estimates from run P15's routed figures (mW)
   :header-rows: 1
   :widths: 40 14 14 14

   * - figure
     - full load
     - preview
     - of full load
   * - standard cells, P15
     - 29.836
     - 13.950
     - 46.8%
   * - ``u_lsq`` zeros after the last group only
     - 0
     - -0.780
     - 44.1%
   * - kept flags on their own unit gate (gate shut in both windows)
     - -0.441
     - -0.428
     - 43.3%
   * - ``reference`` behind the group gate of ``fire`` (23.4% of preview cycles)
     - -0.004
     - -0.171
     - 42.8%
   * - kept lookup ports selected by ``stall_kept``
     - 0
     - -0.100
     - 42.4%
   * - standard cells, RTL of run A02
     - 29.391
     - 12.470
     - 42.4%
   * - stats wake, held as a patch (gate open in 68.5% and 13.4% of cycles)
     - -0.499
     - -1.361
     -
   * - standard cells with the stats wake
     - 28.892
     - 11.109
     - 38.5%

Gating the labeller, table and neighbourhood by their own work could save at most about
0.6 mW more, since a wake made of their stage valids, merges and fetches is high in 70% of
preview cycles. Per-macro clock gates on the SRAMs' chip enables would take their 25 fF
clock pins off the unit clocks, about 1.0 mW in either window by the same estimate.

The first layout with these changes is run R2 (main's RTL from synthesis to global route,
flow of commit fc65569). ``make power-ratio``, ``make power-breakdown`` and ``make
hot-spot`` on its global-route database, with wires estimated from placement since it has
no routed parasitics, give the figures below (run record R3). They are estimates, not the
routed results that the targets are measured on.

.. list-table:: Run R2's global-route database, standard cells at TT (mW)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - case
     - switching
     - internal
     - leakage
     - total
     - of full
     - clock
   * - full load
     - 7.101
     - 19.818
     - 0.637
     - 27.555
     - 100.0%
     - 12.564
   * - preview
     - 2.827
     - 7.834
     - 0.672
     - 11.332
     - 41.1%
     - 6.606
   * - idle
     - 0.048
     - 0.364
     - 0.734
     - 1.146
     - 4.2%
     - 0.668

Preview stays over 40% because the tree from the root gate to the group gates still costs
3.915 mW in preview against 3.945 mW at full load: the root gate and every open unit gate
pass every edge of a pass. The statistics unit's branch of it is 1.042 mW in preview,
which the held stats wake would mostly shut. The hottest 15 x 15 um window lies 86.8 um
from the keep-out, over the west input registers (0.789 mW).

Run R5 (the labeller's window select and the placement's broadcast trees, flow of commit
c90e344) gives on its global-route database, the same way: full load 28.044 mW (switching
7.182, internal 20.206, leakage 0.656, clock 12.996), preview 11.551 mW (41.2%; 41.1% in
``make power-ratio``'s rounding) and idle 1.182 mW (4.2%). The tree above the group gates
costs 4.063 mW in preview against 4.093 mW at full load, so the cause and the ratio stand
as on R2. The hottest window lies 80.8 um from the keep-out, over the west input
registers (0.698 mW against 0.252 mW beside the keep-out). Estimates on placement
parasitics again (run record R5).
