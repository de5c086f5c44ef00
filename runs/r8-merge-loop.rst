R8 to R10: the merge loop, the port ready and the segment sums in the RTL, and the ungated branches
===================================================================================================

After R5C the worst paths at global route were logic, not wire. ``mg_valid[1]`` to the
table's queue had 910 ps of data through 27 cells, and ``mg_valid`` started 429 of the
1,467 failing endpoints. Seven of the cells were the table's drop decision, the sum of the
entry count and the two valids compared with 64, in front of the broadcast to the 64
lookups. ``mg_valid``'s own input path, from ``pair_winner``, held seven more cells in
the labeller's loser count, written as a scan over the nine candidates. Two other
units had chains of the same kind. ``rdb_valid`` reached ``rdb_ready`` through nine cells
(-87.9 ps), because ``ready_next`` waited for the port's accept. ``lb_lanes`` reached the
labeller's group register through a chain of eight adders, the segment residual sums
written as a running sum (-100.3 ps). Lines from R5C's global-route database, read with
placement parasitics::

   mg_valid[1]$_DFF_P_/QN          691.7 v
   _094288_ ... _094301_ (OR2 OA21 OR4 AND3 AO21 OA211 OR2, the drop)     976.2 v
   ... u_labeler.u_alt.queue[180]$_DFF_P_/D                              1601.5 ^
   slack                                                                  -125.8

   lb_lanes[2]$_DFF_P_/QN          698.0 v
   _110591_ ... _110595_ (MAJx2, five in a row)                            965.4 v
   ... u_labeler.group[9]$_DFF_P_/D                                       1537.6 ^
   slack                                                                  -100.3

The changes (each commit's message names the report):

- The table reads its drops from the count's own bits. The count never passes 64, so the
  table is full when its top bit is set, and it is one short when the low six bits are
  all ones (commit 60b5d51). The drop hazard's ``may_drop`` is decoded the same way.
  This is run P14's drop decode. With ideal wires it gained nothing there, because the
  read data's lookup set the unit's worst path. On a placed design the drop chain is what
  the merge pair waits for.
- The labeller's loser counts (at least one, two and three of nine) are joined as a tree
  (commit 60b5d51).
- ``stream_in`` prepares ``ready_next`` for both outcomes of accept and lets accept select
  at the end. An assertion holds the prepared value to the old expression (commit
  04f7cb2).
- The labeller's segment residual sums and lane counts are trees (commit b6ef060).

A version that also moved the merge pair's rewrite of a looked-up winner behind the
lookup's OR was tried first and dropped before any layout. Unit timing with ideal wires
(``make unit-timing UNIT=labeler``) put 58 ps more on the read data's path, from
864 to 922 ps, and on R5C that path already reads -75.3 ps (``u_ram0`` to
``u_alt.queue[156]``).

R8 has the first three changes and R9 all four. Both run from synthesis to global route
through main's flow of commit 50f5904, at six threads side by side.

=================================  =========================  ===================  ===================
figure                             R5 and R5C (before)        R8                   R9
=================================  =========================  ===================  ===================
placed, after the repair calls     -39.2 ps (R5)              -39.6 ps             -12.5 ps
after the tree and its repair      -104.3 ps, -53.9 ns (R5)   -100.8 ps, -59.8 ns  -107.4 ps, -47.9 ns
tree stage's hold delay cells      771 (R5)                   2,525                1,700
global route, before repair        -104.3 ps, -41.4 ns (R5)   -111.5 ps, -56.0 ns  -95.7 ps, -52.0 ns
setup rounds on the rerouted nets  -110.1, -101.1, -111.6     -97.9, -79.1, -77.8  -83.0, -79.1, -85.2
global route, stage end            -111.6 ps, -47.1 ns (R5C)  -79.2 ps, -40.5 ns   -85.2 ps, -36.5 ns
hold at the stage end              +5.3 ps                    +9.8 ps              +10.0 ps
overflow                           0 after 6 extra rounds     0 after 7            0 after 6
wire at global route               1,265,952 um (R5)          1,268,613 um         1,271,250 um
cell and macro area                24,104 um2 (53%)           24,096 um2 (53%)     24,162 um2 (53.3%)
=================================  =========================  ===================  ===================

In both runs the fifth extra round of the global route left one cell over by one track,
at (131.1, 107.7) um in R8 and (132.2, 107.7) um in R9, and the next rounds cleared it.
The picture of R9's global route is ``runs/r9_route_global.png``.

Both runs end the global route about 30 ps better than R5C. R9's total is the best so
far. R8 and R9 differ by less than the reroutes move a worst path between rounds (R9
lost 6.1 ps in its third round), so the sum tree's share of the gain is not resolved. All
four changes are merged. Setup at global route is still 8.5% of the period short
against the 5% that a detailed route waits for.

On R9's global-route database ``mg_valid`` no longer appears among the first twenty
starts of failing paths, and ``lb_lanes`` starts 10 at -30.6 ps. The classes now (1,474
failing endpoints, ``classes.tcl`` run by hand on the database, not in the repository):

=====================================  =========  ==========  ================================
start                                  endpoints  worst ps    ends on
=====================================  =========  ==========  ================================
``stall_label``                        184        -85.2       ``window_touch``, the prepared links
``map_ready`` (east port)              191        -74.8       ``map_data``, ``map_group``
``u_linemem.u_ram1`` read data         130        -74.3       ``u_alt.queue``
``u_labeler.pair_winner``              245        -51.0       ``u_stats.merge_entry``
``u_stream_in.vector_lane``            147        -55.8       the lanes
``u_linemem.u_ram0`` read data         107        -60.3       ``u_alt.queue``
=====================================  =========  ==========  ================================

On R5C the read path from ``u_ram0`` to ``u_alt.queue[156]`` launched at 610.4 ps and
captured at 481.6 ps (47.3 ps of it given back as common path), so the read data's class
is partly the tree's. On R8's tree database the worst endpoint was a group gate's enable from
``stall_kept`` (-104.7 ps, gate clock 163 ps ahead of the launch register), the known
early edge of the gates.

R10: the unit gates' ungated branches
-------------------------------------

On R9's window path the launch register ``stall_label`` took the edge at 592.3 ps and the
capture register ``window_touch[4]`` at 458.3 ps (late and early corner), 82 ps apart
before the derates. Under each unit gate the tree builder hangs the gate's own registers
on a net of their own and delays it with a chain of delay buffers toward the group
gates' registers (11 buffers under the labeller's gate in R5). On R9's global-route
database those ungated registers come late in four units (mean arrival at the latest
corner, from a script run by hand and not in the repository):

==========  =======================  =====================  ============
unit gate   ungated registers        gated registers        difference
==========  =======================  =====================  ============
label       31 at 605.8 ps           3,862 at 564.6 ps      41.2 ps
stats       86 at 591.8 ps           4,430 at 559.6 ps      32.2 ps
nbhd        8 at 611.0 ps            296 at 577.9 ps        33.1 ps
solver      17 at 583.9 ps           742 at 558.7 ps        25.2 ps
front       20 at 540.1 ps           4,021 at 532.3 ps      7.8 ps
==========  =======================  =====================  ============

Among them are the labeller's high-fanout controls (``mg_valid``, ``group_valid``). The
line memories' clock pins hang on copies of the labeller's ungated leaves. The tree builder's ``-delay_buffer_derate 0.8`` changed nothing (the same
276 delay buffers, -308.37 ps after the tree, stopped there). The tree stage now takes
whole buffers out of each ungated chain until the two means lie within one buffer's
17 ps (``flow/branch_trim.tcl``, commit 3e4ee8e). R10 is R9's placement through that
tree stage and the global route. The trim took out 8 buffers, 2 under the labeller and
the root gate and 1 under front, nbhd, out and stats::

   Branch trim: u_cg_label.u_icg ungated 29 registers at 593.7 ps, gated 3862 at 557.6 ps, 2 of 12 delay buffers taken out
   Timing, after the branch trim
   wns max -284.32
   tns max -54744.58

==================================  ===================  ===================
figure                              R9                   R10
==================================  ===================  ===================
after the tree, before repair       -308.4 ps, -75.5 ns  -308.4 ps, -75.5 ns
after the trim                      no trim              -284.3 ps, -54.7 ns
after useful skew                   -332.2 ps, -62.7 ns  -298.1 ps, -53.6 ns
after the tree and its repair       -107.4 ps, -47.9 ns  -118.3 ps, -39.5 ns
tree stage's hold delay cells       1,700                3,148
global route, before repair         -95.7 ps, -52.0 ns   -88.3 ps, -41.5 ns
setup rounds on the rerouted nets   -83.0, -79.1, -85.2  -80.8, -71.2, -63.6
global route, stage end             -85.2 ps, -36.5 ns   -63.6 ps, -23.6 ns
failing endpoints at the end        1,474                1,094
hold at the stage end               +10.0 ps             +10.0 ps
port registers from the mean        80.6 ps              66.2 ps
overflow                            0 after 6 rounds     0 after 7 rounds
wire                                1,271,250 um         1,268,136 um
cell and macro area                 24,162 um2           24,145 um2
==================================  ===================  ===================

R10 ends the global route 21.6 ps and 12.9 ns better than R9, at 6.4% of the period
short. The cost is hold: the earlier ungated registers took 3,148 delay cells in the tree
stage's mend against R9's 1,700. The flow change is merged. Its picture is
``runs/r10_route_global.png``. The classes at R10's end now start at ``pair_winner`` into the
stats merge queue (223 endpoints, -55.8 ps), ``mg_valid`` (136, -62.9 ps), the stream's
``vector_lane`` (128, -47.0 ps) and the table's ``entry_loser`` (36, -63.2 ps). Why
``mg_valid`` is back among them on the new tree was not read.

Checks on this RTL
------------------

- Function sign-off on R8's RTL (``--only lock,design,bench,coverage,mutants -j 8``, from
  a worktree without the lock): design 14 of 14, bench 14 of 14 (48 s), coverage lines
  99.274% and branches 97.923%, mutants 26 of 30 and 19 of 20 with main's survivors. R9's
  RTL adds the sum tree and is covered by CI's run of the same checks.
- Labeller unit bench on R8's and R9's RTL: seeds 1, 2 and 3 and a seed with 20% stalls
  and bubbles, each with three critical drops, pass. The assertion on one table entry per
  loser held in all of them.
- ``scripts/check_gating.tcl`` on R9's global-route database: 98.52% of flops behind three
  gate levels, SLVT 26.20% of cells. ``scripts/check_floorplan.tcl`` there fails only
  utilization (53.3% of the core, a figure for the routed database), the rest passes.

- Power on R9's global-route database with placement parasitics (``scripts/power_ratio.sh``,
  an estimate): 27.8 mW at full load, preview 41.4% and idle 4.1% (R5: 41.1% and 4.2%).
  ``scripts/hot_spot.sh`` there: the hottest window, 0.734 mW at (77.2, 89.2) um, lies
  44.6 um from the keep-out, whose hottest touching window holds 0.234 mW (R5: 80.8 um).

Not run: ``equiv``, ``rtl`` and ``gatesim`` on these netlists (they need a final
database), any detailed route, power and hot spot on R8, and the four-state reset
simulation. The hold cost rose (1,700 and 2,525 delay cells against R5's 771) and was
not read further.

The stats wake
--------------

Run record A02 holds the stats wake back, because its stuck wake survives the mutant
check (25 of 30). The wake was applied again on R8's RTL, this time with a project check
of the stats gate's open share in the bench's preview window. That share is 133 permille
on the RTL and 1000 with the wake tied high. The bench itself cannot reach the gate,
because sign-off's ``design`` check rejects a bench that reads inside the design, so the
mutant count stays at 25. Two survivors were then searched for a catching input, and
none was found. For the banks' ``write_ok`` compare, a probe that printed whenever a
resolve write waited with a read in flight printed nothing in the ten bench runs, and a
hand mutant of bank 0 passed all ten. For ``reference_less[6][3]``, 30 seeds of the
labeller unit bench (about 30,000 groups each) and a directed 24 x 7 scene reached at
most the first half of its condition. So the wake stays a held patch, as the README's
survivors list argues for both. The wake with its check, ``scripts/stats_gate.sh`` and
its bad input, is kept as ``runs/r8-stats-wake-gate-check.patch``.
