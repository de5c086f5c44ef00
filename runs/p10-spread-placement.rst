P10: a spread placement, and the first complete route
======================================================

P10 takes the frozen RTL of commit 5c9b29a through the flow of commit 1d7bd99, at six
threads a stage and eight in detailed routing. Two variants left the same synthesis
(97,526 cells) and floorplan. The floorplan change is shared: the label table's fence is
filled to 55% instead of 65%, which makes it 33.8 x 172.5 um for 22,393 cells.

Why the placement changed
-------------------------

P08's detailed route broke down on the lowest layers (74,000 violations after the first
pass, most on M2). We measured the standard-cell density in 10 um bins of P08's databases
(cell area over row area, a scratch script). Global placement had packed the cells to its
0.60 target and left about a fifth of the rows nearly empty. The tree, hold and repair
buffers then joined the packed bins.

=================  ======  ======  ======  ======  ======  ======  ======
bins at density    <10%    40-50   50-60   60-70   70-80   80-90   90-100
=================  ======  ======  ======  ======  ======  ======  ======
P08 global place   56      27      171     40      18      5       2
P08 global route   55      13      59      89      46      42      21
P10a global place  8       192     80      24      7       0       0
P10a tree          8       80      127     76      22      10      1
=================  ======  ======  ======  ======  ======  ======  ======

The cells are 46.6% of the free rows (GPL-0019), so P10a sets the target density to
0.50. P10b kept 0.60 and added one site of padding on each side of every cell in global
and detailed placement (55.4% of the rows with the padding).

=====================================  ============  ============  ============
                                       P08           P10a          P10b
=====================================  ============  ============  ============
placed WNS before and after repair     -223, -69     -183, -97     -457, -119
WNS and hold after the tree's repair   -187, -58     -160, -46     -221, -62
hold buffers in the tree stage         17,109        13,980        13,896
global route, extra iterations         13            13            over 33
global route WNS before, after repair  -341, -431    -337, -330    stopped
wirelength at global route             1,291,004 um  1,359,899 um
=====================================  ============  ============  ============

P10b's global route still had overflow after 33 of its 50 extra iterations, and its
slack was the worst of the three, so it was stopped and P10a went on. Spreading cost
28 ps of placed slack (-97 ps against -69, so the placement misses the -50 ps bar by
more than before) and 5% more wire, but after the tree and at global route it is
better than P08, because less is legalised into packed bins.

Clock tree at global route (``report_tree_levels``, rise arrival at SS, ps):

==============================  ======  =====  =====  =====  =====  ======
pins                            count   min    mean   max    skew   local
==============================  ======  =====  =====  =====  =====  ======
root gate clock pin             1       146    146    146    0
unit gate clock pins            8       240    370    490    251
group gate clock pins           339     455    554    604    150
registers behind unit gates     298     619    640    712    93     70
registers behind group gates    15,280  582    626    707    124    120
all core registers              15,598  582    626    712    130
SRAM clock pins                 9       640    672    753    113
ring clock registers            500     394    402    431    37
==============================  ======  =====  =====  =====  =====  ======

After the tree's repair the mean was 607 ps and the skew 133 ps. Review finding B3's
budget of 500 ps is missed by 107 to 126 ps.

Worst units at global route after repair:

==================  =========  ========  =======  =======
unit                endpoints  worst ps  failing  TNS ns
==================  =========  ========  =======  =======
u_labeler.u_alt     4,548      -329.7    841      -89.2
u_labeler           2,434      -314.2    485      -80.4
top                 4,526      -288.6    536      -48.9
u_stats             9,521      -238.3    646      -58.7
u_kept              2,816      -216.0    281      -32.4
==================  =========  ========  =======  =======

Detailed route
--------------

The first attempt routed with the router's default of 64 passes. Its first pass took
44 minutes and held 37 GB, and ended with 63,062 violations against P08's 73,894:

==============  =====  =====  =====  =====  =====
type            M2     M3     V3     M4     M5
==============  =====  =====  =====  =====  =====
eolKeepOut      18210  3811          3042   448
Short           5461   2381   55     975    614
Recheck         6167   4192          1680   584
Metal Spacing   1661   4195          856    468
EOL             3413   1160          595    90
CutSpcTbl                     877
==============  =====  =====  =====  =====  =====

So the spread placement took only a sixth off the violations, and density was not
their main cause. The second pass ran no faster than the first (20% in 12 minutes), so
the run could not end within the session, and it was stopped. The route was then run
again with ``ROUTE_PASSES=1``, to keep the first pass's violations in the database and
get a complete, dirty route for finish, the GDS and the whole sign-off run. The router
counts that bound as its last pass index, so it ran a second pass as well. The second
pass took 64 minutes and brought the violations from 63,062 to 17,626 (peak 43 GB, the
16 GB swap file unused), so the route does converge, at about a quarter a pass:

==============  =====  =====  =====  =====  =====
type            M2     M3     V3     M4     M5
==============  =====  =====  =====  =====  =====
eolKeepOut      4710   1676          1540   452
Short           1184   932    12     466    131
Metal Spacing   380    1995          272    89
EOL             1042   516           293    82
CutSpcTbl                     494
==============  =====  =====  =====  =====  =====

The routed database was written with no antenna violation (the kit's LEF has no antenna
rules). Finish and the GDS were started on it when the session had under an hour left.
The whole sign-off run, the project's own checks on the routed netlist and the ECO stage
have not been run on it.

What is open
------------

- The route needs its remaining passes. At the second pass's rate, four to six more
  passes of under an hour each should bring it near zero. A cause of the many M2
  end-of-line violations has not been found; density is ruled out.
- Slack is -330 ps at global route, mostly in the table and the labeller.
- The placed slack (-97 ps) misses the placement bar of 5% of the period (-50 ps) by more than P08 did.

Whole sign-off run
------------------

The first whole run (``--record -j 10``, started at 14:30 of the P10 session) was cut off
by the session's end. It was run again, whole, in the next session:
``signoff run signoff/tradewind.toml --record -j 8`` at commit 78e113b, on P10a's final
database and GDS (the route's 17,626 violations still in it), in all three modes at SS, TT
and FF. It took 55 minutes and wrote ``runs/signoff.csv``. Its verdict line:
``SIGNOFF FAIL tradewind (not signed off): 21 passed; failed: rtl, routing, ir, drc, lvs,
slack, clocks, electrical``.

=============  ======  ==========================================================
check          result  report line
=============  ======  ==========================================================
lock, rebuilt  pass    2 of 2, 1 of 1
design, bench  pass    14 of 14 each
coverage       pass    3 of 3
size           pass    2 of 2
equiv          pass    6 of 6, compared with scan_en = 0 and test_mode = 0
structure      pass    7 of 7, 34 listed unread inputs
crossings      pass    7 of 7
placement      pass    4 of 4
grid           pass    7 of 7
parasitics     pass    3 of 3
corners        pass    14 of 14
macros         pass    15 of 15
power          pass    4 of 4, activity from 1,804 to 10,002 ns of the workload
gatesim        pass    20 of 20, the synthesised and final netlists, bist included
mutants        pass    2 of 2 (survivors 3, 7, 19 and 28, as listed in the README)
sdc            pass    33 of 33
constrained    pass    26 of 26
exceptions     pass    3 of 3
goals          pass    1 of 1
lvs            fail    6 of 7: 722 shorts, among them VDD to VSS, from the route
electrical     fail    9 of 19: slew on 376 pins at SS, worst 3.86 ns against 0.32 on
                       set pins; port_buffers: the 16 scan outputs have no buffer
slack          fail    61 of 72: setup -405 ps at SS (3,351 endpoints, -338 ns), from
                       the upper line memory to the table's queue; hold -58 ps at SS
                       in shift from scan_in[0]; -21 ps at FF in func from rdb_valid
clocks         fail    15 of 24: port skew 78 ps against 50 (2 of 979 port
                       registers); clock slew at TT 190 ps against 60 (117 pins)
ir             fail    VDD 6.51% (45.6 mV at a clock delay buffer, 65.3, 92.1 um),
                       VSS 2.70% (at the upper line memory), against 2.4%
drc            fail    3 of 15: M4 bends (84), M4 spacing (100 and 256), V4 spacing
                       (81) and others, near (94, 130) um south of the keep-out
routing        fail    3 of 38: the router's violations (cut spacing on V3 494 and
                       V4 377, cut shorts and the rest)
rtl            fail    5 of 6: 1,257 of 16,791 registers differ, mostly the table's
                       queue and entry registers; 768 unmatched by name
=============  ======  ==========================================================

Two findings came from reading the failures:

- The 3.86 ns slew is not on a reset net. ``hilomap -singleton`` in synthesis maps every
  constant to one tie cell of each kind, and the one tie-high cell drove the set pins of
  17 flops and the SRAMs' write masks across the core. The flow from commit 1f2aae4 runs
  ``repair_tie_fanout`` in the floorplan stage.
- rtl had failed on 13,937 registers in the first, partial run because the group clock
  gates that synthesis infers take test_mode as their test enable, a test point the RTL
  lacks: with test_mode high the gated registers load every cycle. Holding test_mode low
  in ``[[inserted]]`` (commit 78e113b) left the 1,257 above, which have not been analysed.

A trial ``--only ir`` run with two strap points for each VDD bump instead of one (the
VDD bumps moved 6.25 um east, so that each pad covers two VDD straps) read 6.20% on VDD:
the bumps are not the cause. Drop by 20 um bin shows the grid at 4 to 19 mV everywhere
except the rows just south of the line memory and residual row macros (44 to 46 mV).
There the last row's outer rail lies beyond the end of the core's M5 straps at the
macros' halo and is fed along M1 and M2 from 18 um away. The floorplan from commit
c2f5a64 stops rows two halos from a macro's north and south edges.

Continuing the route
--------------------

To test whether the route could be continued without starting again, the router was run
on P10a's routed database (17,626 violations) with ``ROUTE_PASSES=2`` at twelve threads,
beside P11c's global route. It redid pin access and track assignment, and its first pass
took 28 minutes (5 h 16 min of CPU, peak 43.7 GB) and left 19,048 violations; its second
took 30 minutes and left exactly 19,048. The router does not mend the wires that it
reads in, so the run was stopped in its third pass and the continuation removed from the
flow (commit dea982e). P10a's routed database is unchanged. A route has to start from the
global route and run its passes in one go.
