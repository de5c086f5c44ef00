R4 to R7: a hold repair that ends, broadcast trees that keep critical loads, clock gates
========================================================================================

Run record R4 left the labeller change (``runs/r4-window-select.patch``) in a tree stage
whose first hold repair did not end. This record ends R4's tree stage and reads what
bounds it after the tree, then tries fixes for the worst class, each from R4's global
placement (same RTL, same netlist) with the flow of the tree stage below: R4T, R5 and R6
on the placement, R5B and R5C at global route, R7 on the tree.

The tree stage's hold repair
----------------------------

The stage now writes ``cts_setup.odb`` after its setup repair, so a run can resume at the
hold repair (run here by a script outside the repository that sources the same files).
On R4's checkpoint the hold miss that stops repair is a scan input:
``g_lane[0].u_lane.in_pred_x[8]`` to ``g_lane[0].u_lane.model[27]/SI``, a wire with no
cell, whose capture clock arrives 115.5 ps after the launch clock at FF (267.5 against
383.0 ps) and 181.0 ps after it at SS; the path has 898.2 ps of setup slack. Repair
brought it from -77.7 ps to -34.4 ps within its first 730 iterations and then added
buffers elsewhere without moving it, or the total (-671.9 ps). Neither
``-max_iterations 1000`` nor ``-max_passes 1`` ends that loop (both tried on the
checkpoint: past 2,000 iterations). Why the tool does not place a buffer in front of
that pin was not found.

The fix (``flow/hold_mend.tcl``): the repair is bounded by ``-max_buffer_percent 1.5``
(R2's repair took 1,322 buffers, 1.2% of its cells), its RSZ-0060 ends it (any other
error still stops the stage), and the
endpoints below the margin then get a delay cell of their own in front of the pin, the
smallest one where only the margin is missed and the largest where hold itself is, in
up to four rounds, wherever setup keeps 100 ps. Both the functional and the shift repair
are followed by it.

=============================  ================================  ================================
figure                         R4 (resumed at the checkpoint)    R5 (whole stage)
=============================  ================================  ================================
functional hold before repair  -98.1 ps (3,867 endpoints)        -94.1 ps (3,664 endpoints)
repair's buffers (bound 1.5%)  1,700, stuck at -34.4 ps          1,684, stuck at -35.5 ps
                               on ``model[27]/SI``               on ``u_solver.state[10]/SI``
delay cells of the mend        755                               771
functional hold after          -1.0 ps                           -10.5 ps
shift hold before, after       -130.2 ps, +15.0 ps               -130.2 ps, +15.0 ps
                               (58 buffers)                      (61 buffers)
hold at the stage's end        not reached                       +3.7 ps
=============================  ================================  ================================

The pins left below zero after the mend are those whose setup slack is under 100 ps
(``u_stats.g_bank[1].u_engine.result_large``, -1.0 ps, 2.5 ps of setup slack short).
R4's resumed run stopped after its hold repairs, in the clock slew repair, because the
resuming script sourced ``flow/clock_slew.tcl`` again and reset its name counter, so
that a new buffer's name was taken; the flow's stage runs in one session and does not
meet that (R5). R4 has no global route. The repair still spends its bound once it is
stuck (in R4 the total stopped at -671.9 ps with about 870 buffers, and 830 more went in
after it), and the mend's cells come on top, against R2's 1,534 buffers in all: an open
cost, not read further.

What bounds R4 after the tree
-----------------------------

On R4's checkpoint after the tree's setup repair (``cts_setup.odb``, -117.5 ps), six of
the ten worst endpoints are clock gate enables. The worst, ``_173356_/ENA``, is the
labeller's gate on ``u_labeler.fire``, which clocks 661 registers:

- data: ``stall_kept`` at 569.9 ps of clock, the stall's AND4 and NAND2 (``adv``,
  ``fire``), an inverter, then 15 synthesis buffers in a chain of ten loads each (611.4 ps)
  to the enable, 1,402.3 ps;
- required: the gate's clock pin takes the edge at 356.8 ps, 213 ps before the launching
  register, and the gate's setup time is 74.3 ps, so the enable must arrive by 1,284.7 ps.

So the class has two causes: synthesis's chains on the stall broadcast, and gates that
take the edge far ahead of the registers that launch their enables. R4T and R5 work on
the first, R6 on the second.

R4T: R3's broadcast trees on R4
-------------------------------

R3's ``flow/broadcast.tcl`` (``runs/r3-broadcast-trees.patch``) on R4's global
placement: every net of 48 loads or more, counted through synthesis's buffers, is
rebuilt as a tree of BUFx4f over its placed loads (321 nets, 3,542 synthesis buffers
removed, 2,511 placed). It places at -90.3 ps against R4's -2.6 ps, and the worst
placed path shows why: ``stall_map`` to ``u_labeler.window_linked[14]`` now reaches the
labeller's logic three tree levels below the stall's inverter, where synthesis had
hung that load on the inverter's own net. After the tree it reads -238.0 ps before
repair, -227.3 ps after useful skew and -160.3 ps after the setup repair (R4: -220.9,
-196.0 and -117.5 ps), and -157.3 ps after the whole stage, with the labeller worst
(-157.3 ps, TNS -28.2 ns). Its worst gate enable, ``_173245_/ENA`` (-122.1 ps), takes
the edge at 331.3 ps against 566.9 ps at its launching register ``pass_start``. Not
adopted; its global route was stopped before it began.

R5: broadcast trees that keep the driver's own loads
----------------------------------------------------

The same trees, except that the loads that synthesis hung on the driver's own net stay
there: only the loads behind synthesis's buffers are rebuilt, as a tree on the
driver's net beside them (``flow/broadcast.tcl`` as changed here; 0 to 9 loads kept on
each of the forty nets that the log lists). The stall's inverter, for one, keeps 4 of
its 404 loads and hangs the other 400 three levels deep instead of fifteen.

It places at -39.2 ps (TNS -3.0 ns), the table and the labeller the only units below
-1 ps. After the tree it reads -264.8 ps before repair and -280.9 ps after useful skew,
both worse than R4 at the top's gate enables (-280.9 ps), but the setup repair then
takes it to -107.9 ps (R4 -117.5 ps), and the whole stage ends at -104.3 ps with a TNS
of -53.9 ns (R2 -130.1 ps and -96.7 ns). The top's endpoints end at -92.2 ps. The worst path is now the merge loop again:
``mg_valid[1]`` to ``u_labeler.u_alt.queue[180]``, 888.1 ps of data, which would meet
the period with the clocks equal; its capture clock arrives 105.0 ps before its launch
clock (493.7 against 598.7 ps). The useful-skew step could not move ``mg_valid[1]``
earlier, because its own inputs fail (-47.2 ps) on the same loop.

Global route (``flow/route_global.tcl`` unchanged) ends without overflow after six
extra rounds (one cell short by one track at the fifth), with 1,265,952 um of wire
(R3 1,231,565 um). It reads -104.3 ps before repair (TNS -41.4 ns), the tree stage's
figure, so the critical nets routed first hold the placement's estimate here. The
repair then reaches -101.1 ps (TNS -50.5 ns before the reroute), and the incremental
route of the nets that it changed (215 buffers for slew, 4 for setup, 179 for hold)
ends the stage at -116.5 ps (TNS -53.6 ns), against R2's -132.9 ps and -88.9 ns.
Hold at global route: +5.3 ps. Cell area 24,103 um2 (53% of the core).

The worst paths at global route, by unit: the table (-116.5 ps, TNS -21.0 ns), the
labeller (-103.7 ps, -17.6 ns), the top (-81.4 ps, -6.4 ns), the lanes (-79.7 ps). Of
the 1,467 failing endpoints (each counted once, by its worst path; read on the
database with its global-route parasitics by a script outside the repository), the
registers that start most of them are ``mg_valid`` (429, worst -116.5 ps),
``u_labeler.group_valid`` (186, -100.5 ps), ``map_ready`` (122, -69.0 ps),
``u_stream_in.skid_valid`` (102, -68.5 ps) and ``u_labeler.u_alt.cast`` (91, -67.2 ps);
the registers that end most are the table's ``queue`` (222, -116.5 ps), ``map_data``
(117, -63.6 ps), ``map_group`` (66), ``cl`` (65) and the table's ``head_hot`` (64). The
merge pair and the stall are still the classes to take next.

R5B and R5C: setup again on the rerouted nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R5B ran global route again on R5's tree database with two more rounds after the
stage's repair, each a bounded setup repair on the new routes and an incremental
reroute: -116.5 to -103.9 ps, then -102.1 ps (TNS -47.1 ns), with the same overflow and
route. The rounds took hold to -10.3 ps, so the flow now repairs setup in up to three
rounds, each judged against the round before, and hold last, bounded and mended as in
the tree stage (``flow/route_global.tcl``). R5C runs that flow on R5's tree database:

after the electrical repair's reroute it reads -110.1 ps, the first round takes it to
-101.1 ps and the second to -111.6 ps, and the stage stops there, since that round
lost; hold is then repaired
(180 buffers, no delay cell needed) and the stage ends at -111.6 ps with a TNS of
-47.1 ns and hold +5.3 ps, against R5's -116.5 ps, -53.6 ns and +5.3 ps. The reroutes
move the worst path both ways by about 10 ps, so the worst figure of one run says
little; the total gains 6.5 ns. This is main's flow from commit bfae477. Keeping the
best round's database instead of the last is left for a later run.

Preview power and the hot spot on R5's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_ratio.sh``, ``scripts/power_breakdown.sh`` and ``scripts/hot_spot.sh`` on
R5's global-route database (no SPEF: wires estimated from placement; the tree is built).
Standard cells at TT, mW:

==============  =========  =========  =======  =======  ========  ======
window          switching  internal   leakage  total    of full   clock
==============  =========  =========  =======  =======  ========  ======
full load       7.182      20.206     0.656    28.044   100.0%    12.996
preview         2.832      8.023      0.696    11.551   41.2%     6.839
idle            0.049      0.374      0.759    1.182    4.2%      0.682
==============  =========  =========  =======  =======  ========  ======

``power_ratio.sh`` reads 41.1% and 4.2% (its own rounding of the same windows) and fails
on preview against 40%, as on R2 (41.1%): the trees and the window select change
neither. The tree from the root gate to the group gates takes 4.063 mW in preview
against 4.093 mW at full load (the labeller's unit gate 1.510 mW, the statistics unit's
1.031 mW). An estimate on placement parasitics, not the routed figure.

The hottest 15 x 15 um window at full load is centred at (20.2, 199.7) um, over the west
input registers again, and holds 0.698 mW; the hottest window touching the keep-out
holds 0.252 mW. It lies 80.8 um from the keep-out (R2 86.8 um), so the check fails as
before (review row L6).

R5's flow is main's from commit c90e344 (the trees) and 543f698 (the hold repair), with
the labeller's window select in commit 88c0185; CI passes on a fresh clone of c90e344 in
961 s (eight pinned cores beside R5's global route), with function sign-off (lines
99.27%, branches 97.92%, mutants 26 of 30 and 19 of 20).

R6: group clock gates cloned by location
----------------------------------------

R5's flow with ``flow/gate_clones.tcl`` (``runs/r6-gate-clones.patch``, made against commit
c90e344; not merged):
after global placement, each group gate of more than 32 registers is split by location
into clones of 16 to 32 registers that share its clock, enable and test enable (85
gates split, 422 clones; the labeller's gate on ``fire`` became 32 gates), so that the
tree would hang little below each. It places at -54.7 ps (TNS -10.2 ns); after the tree
it reads -216.7 ps before repair and after useful skew (TNS -102.0 and -89.0 ns), and
-141.6 ps after the setup repair (R5 -107.9 ps), worst at ``_173215_/ENA``, a gate of
the statistics unit with 20 registers, which was not split. That gate's clock pin takes
the edge at 387.4 ps against 589.7 ps at the register that launches its enable
(``u_labeler.pair_loser[13]``): a gate of few registers sits about as far ahead of the
registers as one of hundreds. That suggests that the early edge comes less from the
levels below a gate than from where the tree builder balances it, as a sink of its
parent clock net beside the registers that the net clocks directly; it was not read
further. Cloning does not reach it. Not adopted; the run was stopped in its hold
repair.

R7: small group gates without a tree of their own
-------------------------------------------------

On R5's tree database (read by a script outside the repository) the tree builder put
2.4 levels of buffers on average below a group gate of 16 registers or fewer and 3.3
below one of more than 128; such a gate took the edge 78 ps before its registers' mean
(120 ps for the largest), of which 33 ps is the gate's own delay. R7 gives the builder
only the clock ports and the gates of more than 16 registers (``-clk_nets``, 230 nets),
so that 139 small gates drive their registers directly (``runs/r7-small-gates.patch``,
made against commit 75e0ff8), from R5's placement. After the tree it reads -199.8 ps
before repair (R5 -264.8 ps), but the builder no longer balances the branches against
each other: the registers behind group gates spread over 228.1 ps (R5 94.1 ps), those
behind the root gate sit at 227 ps against a mean of 510 ps, hold reads -271.5 ps after
useful skew, the port registers stay 134.4 ps from their mean, and the setup repair ends
at -169.5 ps (R5 -107.9 ps). Not adopted; stopped before its hold repair. Leaving the
small gates unbuffered needs the balancing done another way, for example a delay on the
gate's input that the builder sees. Where a small gate's two levels come from was not
read; the builder's log names a root buffer (BUFx16f) and a sink buffer (BUFx8) for every
net that it builds, and a gate's net is one of them, which would give two levels
however few the registers: a guess for the next run to test.

Figures
-------

SS, placement parasitics up to the tree stage and global-route parasitics after:

======================================  ==============  ==============  ==============  ==============
figure                                  R4              R4T             R5              R6
======================================  ==============  ==============  ==============  ==============
placed, after repair                    -2.6 ps         -90.3 ps        -39.2 ps        -54.7 ps
after the tree, before repair           -220.9 ps       -238.0 ps       -264.8 ps       -216.7 ps
after useful skew, before repair        -196.0 ps       -227.3 ps       -280.9 ps       -216.7 ps
after the tree's setup repair           -117.5 ps       -160.3 ps       -107.9 ps       -141.6 ps
after the tree stage                    not reached     -157.3 ps       -104.3 ps,      not reached
                                                                        -53.9 ns
global route, before repair             not run         not run         -104.3 ps,      not run
                                                                        -41.4 ns
global route, after repair              not run         not run         -116.5 ps,      not run
                                                                        -53.6 ns
global route, R5C's setup rounds        not run         not run         -111.6 ps,      not run
                                                                        -47.1 ns
======================================  ==============  ==============  ==============  ==============

The layout picture of R5 at global route is ``runs/r5_route_global.png``; its congestion
map at the fifth extra round, the last report that had any overflow (one cell), is
``runs/r5_congestion_iter5.png``.

What was not run
----------------

No detailed route: R5's setup at global route is 11.7% of the period short, against the
5% that a detailed route waits for, and a detailed route takes the whole machine for
about five hours. R4's and R6's global routes were not run. ``equiv``, ``rtl`` and
``gatesim`` need a final database and were not run on the labeller change. The power
ratios and the hot spot were not read on R5's database. Why the hold repair does not
buffer the scan input that it loops on was not found.
