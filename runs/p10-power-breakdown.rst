P10a power breakdown, the lsq zeros and the stats wake (patch)
==============================================================

``power_ratio.sh`` gave preview 46.5% of full load on P10a's final database at TT with its
extracted parasitics, against at most 40%, and idle 3.4%. We ran it again on ``final.odb``
and ``final.spef`` of P10a with the bench of commit b659c28 and got the same figures (14.10,
30.30 and 1.03 mW), then split the three windows with ``make power-breakdown``::

   Clock network by level (mW); a gate's own switching is counted on the level that it drives
     level                                                 full load    preview       idle
     free clock, port to root gate and always-on flops         0.406      0.406      0.405
     root gate to group gates                                  5.478      5.449      0.043
     group gates to registers                                  9.027      2.682      0.214

   Root and unit gates: enable duty and share of cycles clocked
     u_cg_root.u_icg                    root_en                       1.000/1.000      1.000/1.000      0.000/0.000
     u_cg_stats.u_icg                   stats_en                      1.000/1.000      1.000/1.000      0.000/0.000
     group gates                        -                                 -/0.150          -/0.043          -/0.000

   Handshakes and root hold flops: duty and toggles a cycle
     vec_ready                                                        0.999/0.002      1.000/0.000      0.000/0.000
     u_pass_ctrl.root_hold                                            1.000/0.000      1.000/0.000      0.000/0.000

Below the group gates preview costs 30% of full load, but the 835 cells between the root gate
and the group gates cost the same in both windows, 39% of the preview figure. The root gate
and every unit gate pass every edge of the preview window, while the group gates below them
are open in 4.3% of the cycles on average.

The first run of the breakdown failed on its own check, because ``report_power`` prints and
returns nothing, so the report section came out empty::

   power_breakdown: FAIL (build/checks/power/workload_breakdown.txt: report_power has no row
   Sequential, Combinational, Clock, Macro, Pad, Total)

The script now writes the group totals to a file and copies them into the report.

Cause
-----

The suspicion was that the root gate stays open because ``vec_ready`` is held high (the fix
of the second review's case R4). It is high in every preview cycle, but the root hold flop is
too, because it follows the front and output unit enables, and those follow
``pass_active``. Without the ready term the root gate would stay open just the same. Unit
enables that followed each unit's own stages would not shut the front either: a probe of the
RTL bench found a group in some stage of the stream input, lanes, kept or lsq in all 8,185
cycles of the window. The other units are emptier. Over the same window the labeller and
neighbourhood stages hold a group in at least 5,950 cycles, the output in at least 3,833, and
stats has work in 1,095. So capturing the streams on a gate of their own, as first proposed,
would save nothing in any window, and it was not made.

A second, smaller cause is in ``u_lsq``. Its first two stages load zeros on the edge after
every group, so that the accumulators can take their held carries on any edge. At one group
in four every sum bit then changes twice a group: ``one_count[3]`` toggles 2,961 times in
the preview window against 3,120 at full load, with a quarter of the groups.

Fix: zeros in lsq only after the last group
-------------------------------------------

The accumulators load only with a group or while they drain after the frame's last group, so
the zeros between groups served nothing. The patch ``runs/p10-lsq-zero-load.patch`` (made
at commit 269cfd1 of a branch, not in main's RTL, since the routed run P15 was in flight
with the frozen RTL) loads them only on the edge after the last group, where the draining
needs them. In RTL simulation u_lsq's nets toggle 1.84 million
times in the preview window against 4.16 million before, and 7.21 against 7.22 million at
full load. Taking the unit's routed preview power (1.682 mW) to a quarter of its full-load
power (3.548 mW), as its toggles now are, saves 0.78 mW, which brings preview to 43.8% on
its own. Sign-off ``design``, ``bench``, ``coverage`` and ``mutants`` pass with it (26 of 30,
the same four survivors; the change's enable stuck at 1 was proved equivalent). ``make
unit-timing UNIT=lsq`` reads +183 ps against +226 ps before. The worst path moved to the
``one_y_gx`` increment, which the change does not touch and which reads +245 ps in the
netlist before, so the difference comes from the mapping.

Fix tried: the stats wake
-------------------------

``runs/p10-stats-wake.patch`` opens the stats unit gate, within a pass, only while stats has
work. ``stats_wake`` covers the pass start, closures, merges and ``label_done`` from the
labeller, the closure queue, the intake registers, the merge queue and walker, the stall
flag, each bank's access pipeline, clear pointer and port enables, the done and kept flag
pulses, and every resolve state. With the wake low no register of stats changes from any
state, reachable or not (the merge write pointer now moves only on an arrival, for that
reason). Outside a pass the enable is the registered one as before, so reset and BIST are
unchanged. A held accumulator waits for an input or a flush and does not keep the gate open.
The patch also updates the specification's Clock gating section, the unit signal table and
the stats unit bench, which now runs stats behind a gate opened by its wake.

=================================  ===========  ===========  ===========
figure (mW unless stated)          full load    preview      idle
=================================  ===========  ===========  ===========
standard cells, P10a               30.347       14.077       1.031
lsq zeros, saved                   0            0.78         0
stats gate open, RTL bench         68.5%        13.4%        0%
stats branch saved                 0.521        1.420        0
standard cells, estimate           29.83        11.88        1.03
of full load                       100%         46.4% to     3.4% to
                                                39.8%        3.5%
=================================  ===========  ===========  ===========

The stats figure scales the routed power of the stats branch (1.652 and 1.639 mW) by the
share of cycles that the gate passes. With the stats wake alone the estimate is 42.4%, with
the lsq change alone 43.8%, and with both 39.8%, too close to 40% to count as met before a
layout run. By the same occupancy, gating the labeller, table and neighbourhood could save
at most about 0.7 mW more.

With the patch on the RTL of main, sign-off ``design``, ``bench`` (ten runs) and ``coverage``
pass, and so do the stats and control unit benches. ``mutants`` fails::

   FAIL  mutants      1 of 2 items passed, 1079 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 22 (all): rtl/stats.sv:753: 'assign stats_wake = !rst_sync_n ||
           pass_start || bist_mode || label_done' stuck at 1, in the logic of u_pass_ctrl.stats_wake

A wake stuck at 1 is the design before the patch, so no output can show it and no test can
catch it. The check's proof of that equivalence did not finish within its limit, the first
time with the wake covering reachable states only and again with the wake made complete. The
other four survivors of the draw (3, 7, 19 and 29, in the labeller, ``mdl_seen``, a bank
wrapper's chip enable and a bank's in-flight compare) are in code that the patch does not
touch, and with them the draw is at its bar of 26 caught, so the new survivor fails it. The
change therefore stays a patch, and the branch keeps the stats unit and pass sequencer of
main. The patch applies on top of the lsq patch. On that RTL with the patch, the ten bench runs
and the stats unit bench pass, and the stats gate passes the same 13.4% and 68.5% of cycles
(assertions not built in, mutants not run).

The stats wake leaves the unit 363 ps after the clock at SS with ideal wires. In run P08's
tree the unit gates are clocked 120 to 320 ps ahead of the mean register (233 to 433 ps
against 553 ps), so the enable has at least about 650 ps from the register clock to the gate,
less the gate's setup. ``make unit-timing UNIT=stats`` reads +247 ps at 17,862 cells with the
patch, against +244 ps at 17,867 without it.

The bench keeps two ``stalls`` cases from this work, ``small`` and ``chain`` offered in bursts
after pauses of 64 cycles, so every burst starts in units that have been idle. They stand
for case R4 and pass on the RTL of main.

Not checked: no layout run has either change, so the ratios, the stats enable path's timing
and the tree's response are estimates. ``gatesim``, ``equiv`` and a design review of the
changes were not run. ``u_kept`` keeps 66% of its full-load power in preview, because the
logic and placement buffers on its control nets (0.165 mW against 0.017 mW at full load)
toggle with every group; that has no fix yet.
