P11: tie cells, scan order by clock gate, the keep-out at the table's east side
================================================================================

P11 takes the frozen RTL of commit 5c9b29a (synthesis unchanged: 97,526 cells) through
flows that answer the whole sign-off run on P10a (run record P10) and P10a's route. Six
threads a stage, twelve in detailed routing. Three placements were made; the first two
were stopped after placement.

What changed, and why
---------------------

==========================================  ====================================  ==========
change                                      from                                  commit
==========================================  ====================================  ==========
``repair_tie_fanout`` for both tie cells    sign-off ``electrical``: one          1f2aae4,
in the floorplan stage, the new cells left  tie-high cell drove 17 set pins and   fe138ad
for global placement                        the SRAM write masks, 3.86 ns slew
rows cut at the keep-out, one row beyond    a tap on the keep-out's edge rail     adcbd41
it north and south                          (PSM-0069 in P11's first try)
a buffer at each scan output                sign-off ``electrical`` port_buffers  7fd5690
hold repair may use the HB delay cells      13,980 hold buffers in P10a's tree    1f2aae4
scan chains ordered by clock gate           5,596 scan inputs of P10a took        1f2aae4,
                                            13,500 hold buffers                   cd54c04
table zone 3.0 keep-outs wide, region       7,000 of P10a's 17,626 route          1f2aae4,
at 50%, keep-out at the zone's east side    violations under the keep-out         c2f5a64
rows two halos from a macro's north and     P10a's worst VDD drop (45.6 mV) on    c2f5a64
south edges                                 the last row below a macro
twelve router threads                       the router runs alone                 9bb1859
==========================================  ====================================  ==========

Placement
---------

====================================  ========  ========  ========  ========
figure                                P10a      P11       P11b      P11c
====================================  ========  ========  ========  ========
table region (um)                     33.8 x    42.8 x    42.8 x    42.8 x
                                      172.5     155.5     149.3     149.3
scan order by gate                    no        whole     whole     windows
                                                slice     slice     of 24
slew violations before repair         8         618       480       247
placed WNS before repair (ps)         -183      -792      -843      -803
placed WNS after repair (ps)          -97       -362      stopped   -288
HPWL after legalisation (um)          877,817   not read  not read  1,176,494
====================================  ========  ========  ========  ========

P11's region ended at the keep-out's north edge (``runs/p11_place.png``): the table
then filled the zone down to the core's south edge. Its placed slack fell to -362 ps,
which was first put down to that region, so P11b centred the region on the keep-out
again with the keep-out at the zone's east side. P11b was worse still before repair
(-843 ps), which pointed at the change common to both, the scan order. Grouping each
gate's flops over a whole slice lengthened the chains' links, which hang on the flops'
only outputs (QN): 480 to 618 nets over their slew limit before repair, against 8. P11c
groups only within windows of 24 flops along the path.

That was not the whole cause. P11c's links total 52,084 um against P10a's 34,328 (mean
3.2 um against 2.1), but its whole placement is longer: 1,150,398 um of net bounding
boxes after global placement and stitching, against 842,191. P10a's timing-driven global
placement diverged at iteration 380 and went back to iteration 378, with an overflow of
0.193 (GPL-0999), so P10a was legalised from a less spread placement. P11c's converged.
In P11c the labeller's logic also lies in the south-west quadrant, away from the table
(``runs/p11c_place.png``), where P10a had it just south of the table. Placed slack after
repair is -288 ps against P10a's -97; the spread placement was kept for its route.

.. image:: p11c_place.png
   :width: 300

Clock tree (P11c)
-----------------

==========================================  ============  ============
figure                                      P10a          P11c
==========================================  ============  ============
WNS after the tree, before repair (ps)      not read      -385
WNS and hold after the tree's repair (ps)   -160, -46     -380, +10.7
hold buffers (func, then shift)             13,980        5,878, then 0
stage time                                  about 25 min  12.8 min
utilization after the stage                 58%           57%
==========================================  ============  ============

The shift hold repair found no violation left after the functional one. Fewer hold
buffers came from both the scan order and the delay cells; the run does not separate the
two. Clock tree after the tree's repair (``report_tree_levels``, rise arrival at SS, ps):

==============================  ======  =====  =====  =====  =====  =====
pins                            count   min    mean   max    skew   local
==============================  ======  =====  =====  =====  =====  =====
root gate clock pin             1       142    142    142    0
unit gate clock pins            8       237    314    455    218
group gate clock pins           342     372    491    548    176
registers behind unit gates     298     569    592    660    91     83
registers behind group gates    15,280  498    567    647    149    82
all core registers              15,598  498    568    660    162
SRAM clock pins                 9       597    628    662    65
ring clock registers            500     509    528    587    78
==============================  ======  =====  =====  =====  =====  =====

Review finding B3's 500 ps budget is missed by 68 ps on the mean.

Global route (P11c)
-------------------

The global route's first pass left overflow, as P10a's did, and it went into its extra
iterations (GRT-0101). P10a's needed 13 and its first global route took 6 minutes;
P11c's was at extra iteration 43 of 50 after two and a half hours (the router prints no
overflow between iterations), and was stopped so that the session could land. It ran
beside the continued P10a route for an hour and beside CI for half an hour, which slowed
it. No routed P11 database exists.

What this run decided
---------------------

- Scan order by clock gate within short windows, together with the delay cells, cuts the
  hold buffers by more than half. Over whole slices it breaks placed timing.
- P10a's placement owed its slack, its short nets and its easy global route to a global
  placement that stopped at an overflow of 0.19. A converged placement at a target
  density of 0.50 spreads the design, moves the labeller away from the table, lengthens
  the nets by 37% and makes the global route congest. The next run should set the
  density (and the labeller's place beside the table) deliberately rather than rely on
  the placer's divergence.
- The keep-out at the table zone's east side, the rows cut at the keep-out and at the
  macros, the tie cells and the scan-output buffers are in the flow; their effect on the
  route, the drop and the electrical checks has not been measured.
