P16: P15 routed again with the critical nets first
==================================================

P16 takes run P15's tree-stage database (P13's synthesized netlist of commit 9b0a95a's
RTL, P15's floorplan of commit a67e08a) through global route, detailed route, filler and
GDS with the flow of commit 5efc06b, whose only change in those stages is the global
route of commit 0ff2fbe: ``-resistance_aware -critical_nets_percentage 10``, which routes
the tenth of the nets with least slack first and on the layers of least resistance. The
global route ran on eight threads, the detailed route on ten with ``ROUTE_PASSES=12``.

Global route
------------

Global route cleared its overflow after 13 extra rounds, as in P15, with 1,304,097 um of
wire (P15 1,315,925 um). Before repair it read as run C3 did on the same database, and
repair now cost 48 ps where it cost 79 ps in P15::

   run   before repair   after repair   TNS after    hold after   hold buffers
   P15   -297.2 ps       -376.6 ps      not kept     not kept     630
   P16   -111.6 ps       -159.8 ps      -113.5 ns    +9.8 ps      186

The worst paths after repair end at the table's queue (``u_labeler.u_alt.queue[130]``,
-159.8 ps), then the labeller (-147.9 ps), stats (-105.2 ps) and the top's port paths
(-99.8 ps). The tree read 542.2 ps of mean insertion and 126.9 ps of skew over the core
registers.

Detailed route
--------------

The router ran passes 0 to 12 on ten threads (P15: 0 to 4 on eight). It started lower than
P15 but converged more slowly from the third pass on::

   pass    0       1       2       3      4      5      6      7      8      9      10     11     12
   P15     63,020  18,317  16,554  2,027  879    -      -      -      -      -      -      -      -
   P16     56,082  18,065  17,681  5,638  3,476  2,722  2,145  1,933  1,715  1,540  1,289  1,224  1,191
   minutes 38      59      45      29     14     10     7      7      8      -      -      -      -

From pass 9 on, CI's run and the P18 placement shared the cores, so those passes took
longer and their times are not given.

Ten threads took no less time a pass than eight (pass 0 38 against 37.5 minutes, with
6 h 07 min of CPU time against 4 h 52 min) and held up to 45.1 GB against 42.4 GB.

The larger count after pass 3 came with a different global route: routing the critical
nets first on the low-resistance upper layers left more work on the layers below.
The route took 5 h 05 min (18,572 s with pin access) and 46.2 GB at its peak. Every one
of the 1,191 violations left lies in the fence beside the upper line memory, between x 70
and 90 um and y 120 and 160 um: end-of-line keep-out 605, shorts 230, end-of-line spacing
138, metal spacing 133, cut spacing 72, cut shorts 13, on M2 (390), M3 (351) and M4 (249)
most. These are the bins that run P18's padding thins out.

Routed timing
-------------

The finish stage's extraction (one set of parasitics for both corners) gives::

   run   setup WNS    setup TNS    hold (func)   tree mean   core skew
   P15   -415.5 ps    -364.6 ns    -21.7 ps      524.0 ps    198.9 ps
   P16   -256.4 ps    -235.0 ns    +0.9 ps       524.1 ps    140.1 ps

So routing the critical nets first took 159 ps off the routed setup miss, which is still
96 ps worse than at global route; the rest of the loss lies in the fence's detours.
The layout picture is ``runs/p16_final.png``. Sign-off's whole run on P16 follows below
when it has ended.

ECO trial on P15
----------------

The timing ECO stage (``flow/eco.tcl``) was run on P15's routed database and its own
extraction, outside make, beside P16's global route. Repair on the extracted parasitics
worked the worst endpoint (-415.5 ps) and swapped 1,221 cells between threshold
flavours, cloned one and resized eight. Functional hold found 22 endpoints and took two
hold buffers, and the shift repair found no violation, for the reason of review row L7.
The stage then sent 3,417 nets back to the router. Its memory passed 20 GB and left
2 GB of the machine free beside the global route, so the trial was stopped there. Since then a flavour swap keeps its wires (commit c6a1387),
the router's passes are bounded (``ECO_ROUTE_PASSES``), and finish reads the ECO's
database (commit f1c68f9). No run has been through the stage to its end.

Sign-off
--------

``signoff run signoff/tradewind.toml --record -j 8`` on P16's final database and GDS, from
a checkout of commit 5efc06b, took 52 minutes and gave::

   SIGNOFF FAIL tradewind (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare in that checkout, which stands outside the project's
folder (it passed in P15's run). Against P15's run:

===========================  ==========================================  ==========================================
item                         P15                                         P16
===========================  ==========================================  ==========================================
setup, func SS               -415.5 ps, 3,827 endpoints, TNS -364.6 ns   -256.4 ps, 3,164 endpoints, TNS -235.3 ns
hold, func FF                -20.6 ps                                    passes
hold, shift SS / TT / FF     -84.0 ps from ``scan_in[0]``                -85.1 / -67.1 / -55.8 ps, same path
port skew, SS                77.9 ps at ``map_last``                     71.1 ps at ``u_pass_ctrl.vec_valid_seen``
clock slew, TT               330.9 ps, 138 pins                          152.7 ps, 68 pins
electrical slew, SS          828 pins                                    881 pins (worst 0.564 ns)
capacitance                  9 pins                                      2 pins
``ir`` VDD / VSS             2.567% / 1.43%                              2.567% / passes (same grid)
``lvs`` shorts               83                                          105
``drc``                      41 markers in 99 windows                    markers at (82 to 86, 139 to 148) um
===========================  ==========================================  ==========================================

The shift hold miss is the one that review row L7 explains; P16 was routed before that
fix. The project's own checks on P16's final database: floorplan PASS (53.2% routed),
gating PASS (97.96%, SLVT 27.20%), four-state reset PASS, scan shift PASS, SRAM idle PASS,
power ratio FAIL (preview 47.0%, idle 3.8%, full load 29.80 mW), hot spot FAIL (88.3 um,
0.969 mW at (12.7, 186.7) um), and ``make views check-views`` PASS at SS, TT and FF.
