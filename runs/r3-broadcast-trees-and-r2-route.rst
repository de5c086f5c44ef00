R3: where R2's setup goes, broadcast trees, and R2's detailed route
===================================================================

R3 reads the 3,000 worst setup paths of run R2's tree database, tries one fix at its
cause (the synthesis buffer chains of the broadcast nets) from R2's global placement to
global route, and records R2's first detailed-route passes, which were stopped.

Where R2's setup goes
---------------------

``report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1`` on R2's
tree database (SS, placement parasitics, after the tree's repair) gave 2,579 failing
paths. Each path's launch and capture clock network delays were read from the report,
and each register's late arrival and clock gate from the tree (the script that read
them is not kept):

=====================================  ===========  ===========  ===========
failing paths                          slack <= 0   <= -50 ps    <= -100 ps
=====================================  ===========  ===========  ===========
paths                                  2,579        658          61
launch less capture clock delay        107.2 ps     129.1 ps     140.2 ps
would pass with that difference at 0   2,565        650          55
late arrivals, launch less capture     26.2 ps      48.8 ps      58.7 ps
clock reconvergence pessimism back     40.7 ps      34.9 ps      29.0 ps
=====================================  ===========  ===========  ===========

So the tree costs each failing path about 107 ps: about half of it is the late
arrivals' own spread, the rest is the 5% on-chip variation of the specification on the
part of the tree that launch and capture do not share (their common part ends near the
root gate, and the reconvergence pessimism returns only 29 to 41 ps). The clock gates'
means are not the cause: the register means below each gate lie within -71 and +45 ps of
the core's mean (542.7 ps), most within 20 ps, and on the failing paths the launch gate
is on average 24 ps earlier than the capture gate. The launch registers are the late
ones of their own gate, and useful skew cannot move them, because their own inputs fail
too: ``mg_valid[1]`` starts 934 failing paths with its inputs at -50.7 ps, and
``stall_kept`` 703.

Grouped by start and end, the worst path of each kind shows how much of its data path
(from the launch clock pin to the endpoint) lies in buffers:

=================================================  =====  ========  ======  =======  =====
start and end                                      paths  worst ps  data    buffers  cells
=================================================  =====  ========  ======  =======  =====
``fit_lanes`` to ``u_nbhd.column_bottom_*``        11     -130.1    997     196-279  26-31
``stall_kept`` to ``u_labeler.window_touch``       36     -125.9    954     229      34
``stall_kept`` to ``u_labeler.cross_less``         54     -105.4    921     286      31
``stall_kept`` to the table's ``free_ready``       64     -105.6    933     512      26
``stall_kept`` to the table's ``queue``            194    -99.8     939     542      26
``mg_valid[k]`` to the table's ``entry_winner``    508    -99.6     934     638      20
``mg_valid[k]`` to table gate enables              7      -103.3    872     588      18
``u_stream_in.skid_valid`` to a gate enable        1      -92.7     914     688      23
=================================================  =====  ========  ======  =======  =====

(``mg_valid[k]`` to the table's ``entry_loser`` adds 286 paths, ``u_labeler.pair_winner``
to ``u_stats.merge_entry`` 170 and ``u_labeler.carry_closure`` to ``cl`` 118.) Most kinds
start at a register of high fanout, and on those paths buffers make up half or more of the
data path. The path from ``mg_valid[1]`` to a table gate's enable passes eleven buffers in a row,
536 ps of the path, before its three logic cells. Counted through buffers, the nets of
highest fanout reach their loads through long chains on R2's placed database:

===========================================  ======  ======================
register                                     loads   buffer levels (R2)
===========================================  ======  ======================
``u_stream_in.skid_valid``                   709     17
``u_stream_in.vector_lane[0]``               609     18
``stall_kept``                               407     10
``mg_valid[1]``                              234     13
``mg_valid[0]``                              173     12
===========================================  ======  ======================

The chains come from synthesis, which buffers a net of high fanout without knowing where
its loads will lie: on R2's globally placed database, before placement's repair,
``stall_kept`` already reached its loads through 9 levels and ``skid_valid`` through 18.

R3: broadcast trees
-------------------

Run P12f had removed every synthesis buffer and left the nets to ``repair_design``, which
built longer chains and placed at -412 ps. ``flow/broadcast.tcl`` instead removes the
buffers of each net of at least 48 loads alone, after global placement, and rebuilds the
net as a tree over where its loads lie: the loads are split in four at their median
positions down to groups of at most 24, with one buffer at the centre of each part;
placement's repair then sizes them. R3 runs it from R2's global placement (the same
database), with R2's flow otherwise (commit fc65569), to global route. It rebuilt 315
nets, removing 3,500 synthesis buffers and placing 2,457, in one to three levels::

   Broadcast: _092387_ drives 343 loads, 37 buffers in 14 levels before, 2 levels after
   Broadcast: 315 nets of at least 48 loads rebuilt, 3500 synthesis buffers removed, 2457 placed

After placement's repair the chains are shorter (``skid_valid`` 7 levels, ``mg_valid[1]``
8, ``stall_kept`` 6), since repair adds buffers of its own to the trees.

R3 against R2, at SS (placement parasitics up to the tree stage, global-route parasitics
after it):

=====================================  ====================  ====================
figure                                 R2                    R3
=====================================  ====================  ====================
placed, before repair                  -656.3 ps, -1,104 ns  -765.6 ps, -699 ns
placed, after repair                   -7.2 ps (6 calls)     -55.4 ps (5 calls)
TNS placed, after repair               -0.03 ns              -7.18 ns
after the tree, before repair          -313.2 ps             -195.1 ps
after useful skew, before repair       -176.1 ps             -177.6 ps
after the tree's repair                -130.1 ps, -96.7 ns   -160.3 ps, -83.9 ns
port registers off the mean            49.4 ps               59.3 ps
global route, before repair            -153.3 ps, -83.2 ns   -160.4 ps, -78.8 ns
global route, after repair             -132.9 ps, -88.9 ns   -167.2 ps, -86.9 ns
hold after global route                +10.1 ps              +9.6 ps
clock pins over 60 ps at SS            2 (worst 65.5 ps)     none (worst 56.2 ps)
rip-up rounds, overflow                9, none               5, none
wire at global route                   1,322,907 um          1,231,565 um
area after global route                24,137 um2            24,129 um2
=====================================  ====================  ====================

The trees take 7% off the wire and four rounds off the global route, and the tree stage
starts 118 ps better, but once useful skew has moved the launch registers both runs stand
at -177 ps, and R3 ends 34 ps worse at global route. By unit, at global route after
repair (TNS in ns):

=====================  ======  ======
unit                   R2      R3
=====================  ======  ======
``u_labeler.u_alt``    -28.1   -17.7
``u_labeler``          -24.4   -31.0
``top``                -15.0   -7.5
``u_stats``            -8.5    -19.6
``u_kept``             -8.2    -5.6
the other units        -4.8    -5.5
all                    -88.9   -86.9
=====================  ======  ======

So the trees help where the broadcasts end, in the table and at the top's registers, and
the labeller's and the statistics unit's endpoints get worse. Why the statistics unit
loses was not read: its own nets of high fanout (each bank's ``word_valid``, 139 to 141
loads) were rebuilt too, with leaf buffers of the smallest size that repair then sizes.
The worst path after the tree's repair is the labeller's::

   stall_kept$_DFF_P_/CLK       568.4 ps   launch clock (late)
   AND4, NAND2, OR2 and five     932.9      the stall into three rebuilt nets
   broadcast buffers
   AND2, AO21, AO22, OR4, OR4,  1118.0
   OR5
   17 more cells (XNOR2, four   1579.0      u_labeler.window_touch[7]/D
   OA211, AO222 among them)
   capture clock                 442.9 ps, +28.5 reconvergence, -30 uncertainty
   slack                        -160.3 ps

The data path alone is 1,010.6 ps, longer than the period, and the five broadcast buffers
are 128 ps of it. The loop closes through the register: ``stall_kept``'s own input has
21.7 ps of slack (R2's tree stage), so moving its clock earlier cannot pay for more than
that, and ``mg_valid[1]``'s inputs fail by 50.7 ps. What limits setup is the logic of the
labeller's loops in one cycle, from the stall registers and the merge pair through the
table's next window to the label choice, with the tree's spread and its on-chip variation
on top. That needs a change to the RTL, with fewer levels from the stall and merge
registers to the window compares (after freeze, this record is its reason); no flow
setting found here pays for it. The broadcast trees are not adopted: the change is kept
as ``runs/r3-broadcast-trees.patch``. The layout picture at global route is
``runs/r3_route_global.png``.

R2's detailed route
-------------------

R2's global route (no overflow after nine rounds, -132.9 ps after repair) was routed in
detail with the flow of commit fc65569 at eight threads, beside R3, although setup at
global route is 13% of the period short against the 5% that the flow's rule sets before
a detailed route: no detailed route had been measured since run T3's, and the release's
power, drop and view measurements need a routed database. It was stopped by hand after
109 minutes, in its second pass, because it held 45.8 GB of the machine's 47 and R3's
tree stage beside it had 3 GB left:

=========================  ==============  ===========
pass                       violations      minutes
=========================  ==============  ===========
0 (ends)                   49,433          43
1 (at 60%)                 30,221          51
=========================  ==============  ===========

The first pass left fewer violations than P10a's (63,062) and took about as long as P16's
(38 minutes), with 40.4 GB at its peak.
A detailed route of this design needs the whole machine: P16's took 5 h 05 min and
46.2 GB. No routed database came of it.

Preview power and the hot spot on R2's layout
---------------------------------------------

R2 is the first layout with run A02's four preview changes. ``scripts/power_ratio.sh``,
``scripts/power_breakdown.sh`` and ``scripts/hot_spot.sh`` ran on R2's global-route
database (``CHECK_DB=.../route_global.odb``, no SPEF, so the scripts estimate wires from
placement; the tree is built). Standard cells at TT, mW:

==============  =========  =========  =======  =======  ========  ======
window          switching  internal   leakage  total    of full   clock
==============  =========  =========  =======  =======  ========  ======
full load       7.101      19.818     0.637    27.555   100.0%    12.564
preview         2.827      7.834      0.672    11.332   41.1%     6.606
idle            0.048      0.364      0.734    1.146    4.2%      0.668
==============  =========  =========  =======  =======  ========  ======

Preview reads 41.1% against at most 40% (P15 routed, before the changes: 46.6%; A02's
estimate from P15's figures: 42.4%). This is an estimate on placement parasitics, not the
routed figure that the requirements ask for. The tree from the root gate to the group
gates still takes 3.915 mW in preview against 3.945 mW at full load, because the root and
every open unit gate pass every edge of a pass (label 1.384 mW, stats 1.042, front 0.650,
the trunk 0.532); the group gates pass 4.2% of cycles in preview against 15.3% at full
load. The statistics unit's branch is what run A02's stats wake shuts (held as
``runs/a02-stats-wake.patch`` for the mutant check).

The hottest 15 x 15 um window at full load is centred at (14.2, 185.7) um over the west
input registers and holds 0.789 mW; the hottest window touching the keep-out holds
0.216 mW. It lies 86.8 um from the keep-out (P15: 88.3 um), so the check fails as before
(review row L6).
