P12: placement's buffers, density and repeated repair
======================================================

P12 takes the frozen RTL of commit 5c9b29a through the flow of P11c (commit 9bb1859)
with changes to global placement, synthesis and placement's repair, six threads a stage.
P13 is the resulting flow of commit 2f04ec3, with the RTL of commit 9b0a95a, from
synthesis to placement.

Why P11c placed at -288 ps
--------------------------

P11c's worst path ran from the line memory's forward register through the table's
lookup to its queue (-287.5 ps after repair). Its cells lay inside the table's fence,
but all seven buffers on it lay outside: along the fence's west edge and 45 um south
of it. The path ran about 560 um up and down the fence, which is 149 um tall::

   forward_q          (53.5, 162.3)
   place27200 BUFx6f  (65.9,  88.8)    fence x 67.5 to 110.3, y 83.2 to 232.5
   place25655 BUFx5   (62.2, 194.4)
   place20495 BUFx3   (95.1,  37.8)    152 ps
   _128394_  AO222x2  (95.2, 119.6)

Timing-driven global placement repairs the design virtually at each timing pass and,
by default, keeps the repair's buffers. Those buffers belong to no group, so the
placer keeps them out of the table's exclusive fence, and each table net that they
buffer leaves the fence and comes back. With ``-keep_resize_below_overflow 0`` the
virtual repair only weighs the nets, and placement's own ``repair_design`` buffers
each net after global placement, where its loads lie.

Placements
----------

Each placement below starts from the same synthesis and floorplan as P11c unless
noted. The placed figures are after placement's repair, at SS with ideal clocks.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         P11c        P12a        P12b        P12c        P12f
=============================  ==========  ==========  ==========  ==========  ==========
GPL keeps its repair buffers   yes         no          no          no          no
target density                 0.50        0.50        0.60        0.60        0.60
table fence fill               0.50        0.50        0.50        0.60        0.50
synthesis buffers              kept        kept        kept        kept        removed
HPWL after legalisation (um)   1,176,494   979,981     898,609     878,404     770,790
WNS before repair (ps)         -803        -699        -710        -571        -1,662
WNS after repair (ps)          -288        -144        -134        -165        -412
TNS after repair (ns)          -242        -249        -217        -251        -752
cell area (um2)                23,053      22,542      22,495      22,439      22,815
=============================  ==========  ==========  ==========  ==========  ==========

Leaving the buffers to placement took 144 ps off the worst slack at the same density
(P12a), and a density of 0.60 another 10 ps (P12b). A tighter fence for the table
(P12c) shortened the nets but left the table and the labeller 30 ps worse, so the fence
stays at 50%. After repair every unit ended within 25 ps of the others (P12b: -119 to
-134 ps in eight units), which points at the repair rather than one path.

P12f removed ABC's 8,814 buffers after sizing the core, since several of P12b's worst
paths ran through five to nine of them placed far apart. Placement's ``repair_design``
then rebuilt the large fanouts as chains: the stream skid register's valid drove a
string of 45 BUFx12f cells (16 ps each), and the design placed at -412 ps. The
synthesis buffers stay.

Repeated repair
---------------

After repair the units of P12b ended level, at -119 to -134 ps, which looked like the
repair's own stop rather than a floor. A second and a third ``repair_timing`` call on
P12b's placed database, each followed by legalisation, took it to -96 and then -81 ps
(TNS -217, -121, -57 ns) for 87 um2 of cells. Placement now repeats the call until one
gains less than 2 ps, at most six times.

P12h is that flow on the frozen RTL with the table's arrays mapped to flops word by word
in synthesis (the ``rtl`` fix of commit 9b0a95a, which leaves flops at 16,098 and cells
at 97,306). ABC's delay target of 600 ps gave the same netlist as 700, bit for bit, so
it stays at 700.

======================  ========  ========  ========  ========  ========  ========
repair call             1         2         3         4         5         6
======================  ========  ========  ========  ========  ========  ========
P12h worst slack (ps)   -113.2    -70.4     -55.4     -50.6     -48.4     -47.7
======================  ========  ========  ========  ========  ========  ========

P12h places at -47.7 ps (TNS -10.4 ns, 22,657 um2, 52%), inside the placement bar of 5% of the period,
-50 ps. The merge loop is the worst path (``mg_valid[1]`` to ``u_alt.queue[190]``,
27 cells, -47.7 ps) and the root gate's enable has 745 ps to spare::

  u_labeler.u_alt   4548 endpoints   -47.7 ps   457 failing   -6.14 ns
  u_labeler         2434             -43.9      116           -2.21
  top               4526             -22.7       13           -0.13
  g_lane            2946             -21.9       30           -0.37
  u_stats           9519             -21.6      117           -1.10

.. image:: p12h_place.png
   :width: 300

Tree and global route (P12b)
----------------------------

P12b, placed at -134 ps with one repair call, went on through the tree and global
route at four threads a stage beside the other placements.

============================================  ============  ============
figure                                        P11c          P12b
============================================  ============  ============
WNS after the tree, before repair (ps)        -385          -339
WNS and hold after the tree's repair (ps)     -380, +10.7   -258, +11.6
hold buffers in the tree stage                5,878         2,376
tree stage time                               12.8 min      15.6 min
global route extra iterations                 over 43       14
wirelength at global route (um)               not reached   1,421,541
WNS at global route, before and after repair  not reached   -489, -672
hold at global route, after repair (ps)       not reached   -48.6
utilization after global route                not reached   56%
============================================  ============  ============

The global route overflowed after its first pass, as every run's has, but cleared it in
14 extra iterations (P10a 13). Its repair made timing worse: ``repair_design`` found 426
slew violations on global-route parasitics and inserted 831 buffers, after which the
worst slack went from -489 to -772 ps before the setup repair brought it to -694. P12f
showed what ``repair_design`` does to a large fanout (a chain, not a tree), which is the
likely cause here too; it has not been traced on this database. Two variants of the
stage were run from P12b's tree database. Without ``repair_design`` the stage ended at
-493 ps, but its hold repair stopped at -95.5 ps with 315 buffers (RSZ-0064), against
-48.6 ps with 1,318 in the flow. With ``repair_design -buffer_gain 4.0`` OpenROAD
crashed (signal 11, after RSZ-0149: the option is deprecated). The stage is unchanged.

The detailed route left 67,230 violations after its first pass (P10a 63,062) in 45
minutes at twelve threads, and was stopped 26 minutes into its second (42,960 at 70%), so
that the session could land. P12 has no routed database.

P13: the committed flow from synthesis
--------------------------------------

P13 rebuilds from commit 2f04ec3 in an empty build folder: the RTL change of commit
9b0a95a, the word-by-word table arrays, GPL's repair kept virtual, density 0.60 and up
to six repair calls. Synthesis gives 97,389 cells (13,299 um2); the table's fence is
42.8 x 149.9 um for 22,449 cells.

======================  ========  ========  ========  ========  ========  ========
repair call             1         2         3         4         5         6
======================  ========  ========  ========  ========  ========  ========
P13 worst slack (ps)    -128.9    -74.5     -68.8     -59.2     -52.5     -31.6
======================  ========  ========  ========  ========  ========  ========

P13 places at -31.6 ps (TNS -4.1 ns, 22,738 um2, 52.5% of the core, HPWL 967,005 um),
which meets the placement bar of 5% of the period (-50 ps). The worst path is the merge loop again
(``mg_valid[1]`` to ``u_alt.queue[121]``), and the root gate's enable has 724 ps to
spare. The floorplan check passes every item on P13's placement, and sign-off's early
check (``sdc``, ``constrained``, ``exceptions``, taps) passes on its global placement::

  u_labeler.u_alt   4548 endpoints   -31.6 ps   176 failing   -2.08 ns
  u_labeler         2434             -24.1       72           -0.67
  u_stats           9520             -20.7      141           -1.30
  u_nbhd             573             -10.6        3           -0.02
  u_lsq             1297              -9.3        6           -0.02

.. image:: p13_place.png
   :width: 300

P13's tree stage (commit 2f04ec3, six threads) read -239 ps after the tree and -158 ps
with hold at +6.3 ps after its repair, with 4,335 hold buffers (P12b 2,376) and 56% of
the core. Its tree, rise arrival at SS in ps:

==============================  ======  =====  =====  =====  =====
pins                            count   min    mean   max    skew
==============================  ======  =====  =====  =====  =====
root gate clock pin             1       170    170    170    0
group gate clock pins           340     408    508    564    156
registers on the free clock     10      679    680    681    1
registers behind group gates    15,280  516    576    638    123
all core registers              15,598  516    577    681    165
SRAM clock pins                 9       606    621    643    37
==============================  ======  =====  =====  =====  =====

The free clock's registers, which capture the stream valids at the ports, arrive 103 ps
after the core's mean, so review finding B1's port skew (at most 50 ps) is still missed.

P13's global route needed 19 extra iterations to clear its overflow (1,562,970 um of
wire against P12b's 1,421,541) and read -715 ps before repair, the table worst
(-714.8 ps) and hold at -190 ps. It was stopped during its repair so that the session
could land, so P13 has no global-route database. The loss from the tree stage to global
route (-158 to -715 ps) is larger than P12b's (-258 to -489), and the table's loop, which
after placement is within 32 ps, is its worst path; the next step is to find where its
wires go at global route.

The last call gained 21 ps where P12h's gained 1, so the count of calls, and the slack
they reach, varies from one placement to the next; six calls is a bound, not a
convergence.

What this run decided
---------------------

- Timing-driven global placement must not keep its repair's buffers while a fence is
  exclusive. This was the cause of P11c's -288 ps.
- Placement's repair is called until it stops gaining. With that, the committed flow
  places within the -50 ps bar (P13 -31.6 ps, P12h -47.7 ps).
- Synthesis keeps ABC's buffers: ``repair_design`` builds chains, not trees, for large
  fanouts.
- Open: the tree stage and global route lose 120 and 230 to 420 ps on P12b, and the global
  route's ``repair_design`` is the larger part of the second loss. The detailed route
  has not been finished on any P12 or P13 placement.
