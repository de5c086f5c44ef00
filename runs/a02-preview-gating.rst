A02: preview power, clock gating and idle data paths in the RTL
===============================================================

``scripts/power_ratio.sh`` read preview at 46.6% of full load on P15's routed database
(P16 47.0%), against at most 40%. ``scripts/power_breakdown.sh`` put the tree from the root
gate to the group gates at 5.07 mW in preview against 5.10 mW at full load, because the
root gate and every unit gate pass every edge of a pass. A02 changes the RTL after freeze
for that report. No layout has been run, so every ratio below is an estimate.

Where preview power goes
------------------------

We ran the top-level bench inside a probe, a wrapper like ``scripts/activity_dump.sv`` that
counts over the two windows the cycles in which each enable is high (on the frozen RTL with
P10a's two patches applied, and not kept in the repository). We read the unit clocks' sinks
from a synthesis of the frozen RTL (``flow/synth.tcl``, 97,389 cells, 365 clock gates):

==============================  ===============  ===============  ==================================
signal                          full load        preview          note
==============================  ===============  ===============  ==================================
root enable, every unit enable  100%             100%             ``root_hold`` follows the pass
``vec_ready``                   99.9%            100%
a group in the stream buffer    100%             25.0%
labeller wake (approximation)   98.4%            70.3%            stage valids, merges, fetch
stats has work                  68.5%            13.4%            the stats wake of the patch
kept flags written              0%               0%               clear and writes come at the resolve
labeller ``fire``               98.2%            23.4%
==============================  ===============  ===============  ==================================

``vec_ready`` is not what holds the root gate open. ``root_hold`` follows the front and
output unit enables, which follow ``pass_active``, and some stage of the front holds a group
in every preview cycle, so capturing the streams on a gate of their own, as proposed after
P15, would let the root gate close in no cycle of either window. The review's case R4 (a
first group after a pause) is therefore unchanged, and its ``stalls`` cases still pass.

Below the root gate the unit clocks drive the group gates, the ungated flops and the macro
clock pins. By Liberty at TT a group gate's clock pin is 2.19 fF, a flop's 0.47 fF and an
SRAM's 25 fF, and P10a's routed branch figures come to 4 to 5 uW per fF of these pins on
every large branch. Two branches held sinks that never needed the edges they got:

- ``front_clk`` drove the 32 row gates of the kept flags, the row buffer's gate and its 34
  ungated flops, 51% of the branch's pin load, although the flags change only in reset and
  at the resolve.
- ``label_clk`` drove 90 flops of the labeller's ``reference`` directly. Their load enable
  is ``fire``, but synthesis had shared the feedback mux with ``compare_to`` and dropped
  the enable.

Changes
-------

=========================  ================================================================
commit                     change
=========================  ================================================================
1addde4                    ``lsq`` loads zeros into its first two stages only after the
                           frame's last group (``runs/p10-lsq-zero-load.patch``)
03db65c                    the kept flags and their row buffer move to ``flags_clk``, a unit
                           gate on the root clock enabled by ``flags_wake`` (reset,
                           ``kf_clear``, ``kf_we`` and the row copy)
8c54eae                    ``compare_to`` is written as and-or, so ``reference`` keeps its
                           enable and sits behind the group gate of ``fire``
9c3eccd                    the kept lookup ports select on ``stall_kept`` before ``take``
``runs/a02-stats-wake``    the stats gate opens within a pass only on the unit's wake
``.patch``, not applied    (``runs/p10-stats-wake.patch`` on this RTL)
=========================  ================================================================

The stats wake is held as a patch, for the mutant result below.

Estimate
--------

The estimate starts from P15's routed figures at TT (29.836 mW at full load, 13.950 mW in
preview). A unit branch's share of the tree is P10a's routed branch figure scaled to P15's
tree total (0.931 in both windows). A gate that no longer passes an edge saves its branch's
power in proportion to the cycles it shuts and to the pin load that moves behind it, plus
the moved flops' own clock energy (0.59 fJ an edge by Liberty). The ``lsq`` figure is P10a's
(its routed preview power taken to a quarter of full load, as its RTL toggles now are), and
the kept select is counted at 0.10 mW of the 0.148 mW that P10a's instance breakdown put
above full load's share.

=======================================  ==========  ==========  ========
step                                     full load   preview     preview
                                         (mW)        (mW)        of full
=======================================  ==========  ==========  ========
P15, routed                              29.836      13.950      46.8%
``lsq`` zeros after the last group       0           -0.780      44.1%
kept flags on their own gate             -0.441      -0.428      43.3%
``reference`` behind its group gate      -0.004      -0.171      42.8%
kept select on ``stall_kept``            0           -0.100      42.4%
**RTL of this run**                      29.391      12.470      42.4%
stats gate on its wake                   -0.499      -1.361
**with the stats wake patch**            28.892      11.109      38.5%
=======================================  ==========  ==========  ========

``power_ratio.sh`` reads P15 at 46.6% where the totals give 46.8%, so its figures would be
about 0.2 points lower. The stats wake also stops the four bank SRAMs' clocks in 87% of
preview cycles, which the fakeram Liberty charges 1.345 pJ an edge each, but the ratios count
standard cells only.

As a check on the part of the savings that lies in logic and flops, ``power_ratio.sh`` ran
on the synthesized netlists of the frozen RTL and of this run's RTL, each read into the
floorplan stage's database (``CHECK_DB=build/.../floorplan.odb``). Those databases have no
placement, wires or clock tree, so the script's estimate has pin loads only and the tree
above the group gates is missing from both (standard cells at TT, mW):

==============  =========  =======  ===========  =======  =======  ===========  ========
netlist         full load  of it:   of it:       preview  of it:   of it:       preview
                           logic    clock cells           logic    clock cells  of full
==============  =========  =======  ===========  =======  =======  ===========  ========
frozen RTL      11.610     4.280    1.290        5.082    1.970    0.752        43.8%
this run's RTL  11.610     4.300    1.250        4.212    1.440    0.682        36.3%
with the patch  11.630     4.310    1.260        4.088    1.430    0.608        35.2%
==============  =========  =======  ===========  =======  =======  ===========  ========

The 0.87 mW that preview loses there is the logic and flop part of the changes, before the
wires that a layout adds. ``power_breakdown.sh`` on the same databases puts it in ``u_lsq``
(1.435 to 0.821 mW, 51% to 29% of its full-load power), ``u_kept`` (0.287 to 0.133 mW, 88%
to 37%) and the clock gates (0.752 to 0.682 mW). The script's own verdict on these
databases (36.2%, PASS) does not stand for the layout.

Function sign-off
-----------------

``signoff run signoff/tradewind.toml --only lock,design,bench,coverage,mutants -j 4`` on
cores 8 to 11, first on the four RTL commits and then with the patch applied. The run was
repeated on the commit that adds this record's patch file, with the same draw and verdicts in
475 s:

======================  ===================================  ===================================
check                   RTL of this run                      with the stats wake patch
======================  ===================================  ===================================
lock                    N/A, the run's checkout had no       N/A
                        lock to compare with; the limits
                        file matched it byte for byte
design                  pass, 14 of 14                       pass, 14 of 14
bench                   pass, 14 of 14 (74 s)                pass, 14 of 14 (65 s)
coverage                pass, lines 99.149%, branches        pass
                        97.819%
mutants, all            pass, 26 of 30 (2 equivalent)        **fail**, 25 of 30 (2 equivalent)
mutants, control        pass, 19 of 20                       pass, 19 of 20
time                    507 s                                518 s
======================  ===================================  ===================================

Without the patch the survivors are those of main: 3 (``reference_less[57]`` in the
labeller), 7 (``mdl_seen``), 19 (a bank wrapper's chip enable stuck high) and 29 (a bank's
``write_ok`` compare), with 95 (the table's queue word 1 enable) in control logic. The lsq
enable stuck at 1 (mutant 27) was proved equivalent. With the stats wake the draw takes
mutant 22 from ``lsq`` to ``assign stats_wake = ...`` stuck at 1, which changes no output
and is not proved within the check's limit, as on P10a::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   note: survivor 22 (all): rtl/stats.sv:753: 'assign stats_wake = !rst_sync_n || pass_start
   || bist_mode || label_done' stuck at 1, in the logic of u_pass_ctrl.stats_wake

A wake stuck at 1 is the design before the change, so no test at the ports can catch it.
Apart from that mutant, the patched RTL draws the same mutants as the RTL without it, less one
that was caught (``u_labeler.carry_sink`` inverted). The patch therefore reaches 26 of 30,
with no change to its RTL, once a bench case catches one of the four survivors that it shares
with main (3, 7, 19 and 30 in its numbering).

Other checks
------------

- The model's tests pass (32), and the generated cases are current.
- Unit benches on this run's RTL: labeller (seeds 1 to 3, with and without stalls and
  bubbles), stats and kept (the kept flags run behind a gate opened by their own wake), and
  the pass sequencer. The kept bench was seen to fail with 864 errors when the row copy was
  left out of ``flags_wake``.
- ``scripts/check_gating.tcl`` on the synthesized netlists: 97.96% of flops behind three
  gate levels on the frozen RTL, 98.52% on this run's RTL, 98.54% with the stats wake.

Not run: ``gatesim``, ``equiv`` and ``rtl`` on a netlist of these changes, the four-state
reset simulation, any layout, and timing of the new gate enables (``flags_wake`` comes from
three kept flops and the stats wake from about forty flops of stats and the labeller). The
changes have had no design review.
