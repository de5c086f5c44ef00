P14 and P15: the committed flow routed, global-route correlation and a new floorplan
===================================================================================

P14 takes run P13's tree-stage database (the committed flow of commit 2f04ec3 from
synthesis in an empty build folder, RTL of commit 9b0a95a) through global route,
detailed route, filler and GDS with the scripts of commit 2dbdeab, whose stages up to
global route are unchanged from 2f04ec3. Two correlation runs (C1, C2) route P13's
tree-stage database globally with `scripts/correlation.tcl`, and P15 tries a new
floorplan from the same synthesized netlist through global route. Stages ran on six
threads, the detailed route on ten.

Placement against global route
------------------------------

P13 placed at -31.6 ps and read -158 ps after the tree, but -715 ps at global route
before repair. C1 times P13's 40 worst setup paths of each group on placement
parasitics after the tree, routes globally as the flow does, and times the same paths
through the same pins again. The table's merge loop and the clock gates' enables lose
most::

   path                                           placement   global route
   rdb_valid -> group gate enable                   -161.8         -225.2
   stall_map -> group gate enable                   -131.4         -455.8
   u_labeler.reference[55] -> group gate enable     -135.9         -277.3
   mg_valid[0] -> u_alt.queue[209]                  -114.0         -259.8
   mg_valid[0] -> u_alt.queue[192]                  -122.2         -239.6
   u_stream_in.vector_lane[0] -> lane registers     -118.1         -137.0

None of the 40 paths is the -715 ps path, so global route loses over 600 ps on a path
that placement put above -109 ps. The script now also takes the worst paths after
global route back to placement parasitics, which C1 did not yet do; its net table
was lost to a script error and has not been rerun. The layer RC that placement uses
(32.3 ohm/um, 0.173 fF/um, the platform's) is not the cause: weighted by C1's use of
each layer it is 28.2 ohm/um and 0.169 fF/um. The wire length is: global route wires
1,562,970 um against a placed HPWL of 967,005 um, with 19 rounds of rip-up before the
overflow cleared.

C2 repeats C1 with `global_route -resistance_aware -critical_nets_percentage 10`,
which routes the tenth of the nets with the least slack first and on the layers of
least resistance. The same paths then read about as well as on placement parasitics,
or better::

   path                                           placement   C1       C2
   rdb_valid -> group gate enable                   -161.8    -225.2   -135.4
   stall_map -> group gate enable                   -131.4    -455.8    -62.3
   u_labeler.reference[55] -> group gate enable     -135.9    -277.3   -136.3
   mg_valid[0] -> u_alt.queue[209]                  -114.0    -259.8    -83.6
   mg_valid[0] -> u_alt.queue[192]                  -122.2    -239.6    -85.3

C2 did not report the design's worst slack, so whether the -715 ps path gains too is
not known. C3 repeats C2 on P15's tree-stage database (below), with the script's
design-wide report added. There, global route confirms placement::

   Timing, tree stage, placement parasitics
   wns max -104.90
   tns max -80380.96
   Timing, global route
   wns max -111.61
   tns max -76383.80

The worst path after global route (`u_stats` bank 2's `word_access` to `port_word`)
reads -78.4 ps on placement parasitics, and the 508 nets of C3's 133 worst paths take
1,719 fF of wire against 1,653 fF estimated (4% more), a quarter of their guides on M7.
P15's own global route, with the default order, read -297.2 ps on the same database.
The option is in the flow from commit 0ff2fbe, after P15's route had started.

P14: the committed flow through global and detailed route
---------------------------------------------------------

P14's detailed route was stopped in its first pass once P15's global route read -377 ps
against P14's -815 ps, because the machine holds one detailed route at a time (39 to
43 GB) and P15 was the better database. P14 therefore reports global route only.

P14's global route repeats P13's exactly (-714.8 ps before repair, 1,562,970 um, 19
extra rounds, no overflow at the end). The repair that follows makes setup worse::

   [INFO RSZ-0034] Found 626 slew violations.
   [INFO RSZ-0038] Inserted 1364 buffers in 627 nets.
   [INFO RSZ-0051] Resized 1556 instances: 2 up, 0 up match, 0 down, 1554 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 83 hold buffers.

=============================  =============  ============
figure                         before repair  after repair
=============================  =============  ============
worst setup slack, SS          -714.8 ps      -814.5 ps
setup TNS, SS                  -859 ns        -959 ns
worst hold slack               -190.4 ps      -167.7 ps
design area                    24,145 um2     24,643 um2 (57%)
=============================  =============  ============

The hold miss that remains (`u_labeler.fetch_done`, -167.7 ps, and the line memory's
forward register, -155.7 ps) is a capture clock about 650 ps late against a launch at
an SRAM clocked early, which the hold repair could not cover without breaking setup.

P15: the floorplan trial
------------------------

P15 (branch `fp-b1`, from commit 0164391) changes the floorplan alone, from the
same synthesized netlist:

- The core is sized from the growth that the runs measured, 17% of the scan
  netlist's cells (P13 after the tree: 16.6%), not 10%: die 183.60 x 257.04 um
  (47,192 um2, inside the specification's 44,000 to 47,700), core 179.28 x 252.72 um.
- The two bank columns stand back to back, the outer one facing east (P13's channel
  between them held no cells), which gives the table's zone 16 um.
- The zone is four keep-outs wide, and the table's fence ends at the keep-out's east
  edge, 52.8 x 121.5 um (P13: 42.8 x 149.9 um), leaving the bank lane to the
  statistics unit's cells.
- The keep-out's bottom edge is a twentieth of the core height above the centre, so
  that it sits 24.2 um east and 20.2 um north of the centre.
- Pins keep seven tracks apart, which spreads the 648 west pins over most of the
  edge.

=============================  =============  ============
figure                         P13            P15
=============================  =============  ============
placed, before repair          -697.8 ps      -629.0 ps
placed, after repair           -31.6 ps       -33.7 ps
repair calls                   6              5
after the tree and repair      -158 ps        -104.9 ps
hold after the tree            +6.3 ps        +12.4 ps
mean insertion, core           577.0 ps       536.6 ps
skew, core registers           164.8 ps       130.2 ps
free clock after the mean      103 ps         70.6 ps
global route wire length       1,562,970 um   1,315,925 um
rounds to clear overflow       19             13
global route, before repair    -714.8 ps      -297.2 ps
hold, global route             -190.4 ps      -45.3 ps
repair_design buffers          1,364          339
global route, after setup      -814.5 ps      -355.4 ps
repair
=============================  =============  ============

P15's overflow after five rounds of global route lay in and beside the table's fence,
around (70 to 110, 130 to 145) um, west and south of the keep-out
(`runs/p15_congestion_5.png`, from `scripts/congestion_map.py`); after ten rounds one
cell overflowed.

P15's detailed route runs with the default global route, four passes on eight
threads. Its first pass took 37 minutes (4 h 52 min of CPU, 38 GB) and left as many
violations as P10a's first pass::

   [INFO DRT-0199]   Number of violations = 63020.
   [INFO DRT-0267] cpu time = 04:52:10, elapsed time = 00:37:32, memory = 36640.79 (MB), peak = 38231.95 (MB)

so the first pass's count is not set by the overflow that global route leaves, which was
none in both runs. The next passes::

   [INFO DRT-0199]   Number of violations = 18317.
   [INFO DRT-0267] cpu time = 08:13:29, elapsed time = 01:03:18, memory = 38341.93 (MB), peak = 42385.64 (MB)
   [INFO DRT-0199]   Number of violations = 16554.
   [INFO DRT-0267] cpu time = 08:36:17, elapsed time = 01:06:06, memory = 37901.16 (MB), peak = 42385.64 (MB)

After the third pass the violations were mostly end-of-line keep-outs (4,530 on M2,
1,559 on M3, 1,548 on M4), shorts (1,042 on M2, 847 on M3) and spacing on M3 (2,026),
1,133,932 um of wire. The fourth and fifth passes, which rip up only around the
violations, took 30 and 12 minutes::

   [INFO DRT-0199]   Number of violations = 2027.
   [INFO DRT-0199]   Number of violations = 879.
   [INFO DRT-0267] cpu time = 27:50:34, elapsed time = 03:37:15, memory = 35539.45 (MB), peak = 42385.64 (MB)

`ROUTE_PASSES=4` gives five passes (the router's iterations 0 to 4). P15's route ended
at 879 violations and 54% utilization (24,243 um2), with no antenna faults reported.

P15 routed
----------

`make gds` then added filler, wrote the final database, netlist and parasitics, and the
GDS, in five minutes. The flow's own report on the extracted parasitics, at SS and FF::

   Timing, routed
   wns max -415.53
   tns max -360578.00
   worst slack max -415.53
   worst slack min -21.70

=============================  ============  ============  ============
figure                         after tree    global route  routed
=============================  ============  ============  ============
worst setup slack, SS          -104.9 ps     -376.6 ps     -415.5 ps
setup TNS                      -80.4 ns      -277.5 ns     -360.6 ns
worst hold slack               +12.4 ps      -36.5 ps      -21.7 ps
mean insertion, core           536.6 ps      557.3 ps      524.0 ps
skew, core registers           130.2 ps      222.9 ps      198.9 ps
=============================  ============  ============  ============

The label table (-415.5 ps), the statistics unit (-407.7 ps) and the labeller
(-386.4 ps) hold the worst endpoints. On the final database the project's checks give:
floorplan PASS (53.5% routed against 54%, outline, keep-out at +24.2, +20.2 um, pins,
macros, layers, 16,081 scan flops on 16 chains), gating PASS (97.96%, SLVT 26.76%), the
four-state reset simulation PASS (no control output unknown in 200 cycles), and the scan
shift PASS (16 of 16 chains shift 256 bits, longest 1,040 flops).

An RTL trial
------------

The merge loop's worst placed path in P13 spent 290 ps in ten cells summing the table
count and the merge pair's valid bits before the drop decision. A rewrite that
decodes the drop from the count alone (`runs/p14-drop-decode.patch`) is equivalent
to the frozen table module (Yosys `equiv_simple` and `equiv_induct`, 5,327 cells
proved, and the same proof fails on a copy with one term changed). With ideal wires
it moved the worst path from `mg_valid` by 1 ps (+132.8 to +131.7 ps, `make
unit-timing UNIT=labeler`), because the table's match OR then sets it, and the
labeller's worst path moved from +69 to +34 ps on another path. It was not adopted.
