P08: the first routed run
=========================

P08 takes the RTL of commit 26b6ca9 through the committed flow of commit 38226f7, at six
threads a stage and twelve in detailed routing. It reached the second pass of detailed
routing. It was built twice from the same commits, first up to global
routing and then again from an empty build folder, and both builds gave the same synthesis (97,448 cells) and the same placed slack. Every
figure below is from the second build.

Synthesis and placement
-----------------------

=====================================  ===================
synthesized cells                      97,448 (16,098 flops, 365 clock gates, 8,852 buffers)
standard-cell and macro area           13,303 um2 and 7,086 um2
die and core                           179.55 x 251.37 um, 175.23 x 247.05 um
placed utilization                     52%
placed WNS before and after repair     -223 ps, -69 ps (TNS -27 ns)
=====================================  ===================

After repair the worst paths start at the line memory's read data and end in the
table's queue (-69 ps), the labeller's window (-61), the stats engines (-58) and
top-level control (-56). The merge loop's paths are all within 70 ps, so placed timing
misses the 5% bar of -50 ps by 19 ps.

Clock tree
----------

The tree is built with SLVT buffers, clock wires estimated on M5, and the SRAM clock
pins on copies of their nearest leaf buffers. Rise arrival at SS after the tree's repair
(``report_tree_levels`` in the tree stage's log):

==============================  ======  =====  =====  =====  =====  ======
pins                            count   min    mean   max    skew   local
==============================  ======  =====  =====  =====  =====  ======
root gate clock pin             1       143    143    143    0
unit gate clock pins            8       233    316    433    200
group gate clock pins           339     379    473    518    139
registers on the free clock     10      645    646    646    1
registers behind the root gate  10      602    602    602    0      0
registers behind unit gates     298     558    574    647    89     85
registers behind group gates    15,280  510    553    659    149    53
all core registers              15,598  510    553    659    149
SRAM clock pins                 9       576    611    658    82
ring clock registers            500     400    407    439    39
==============================  ======  =====  =====  =====  =====  ======

The mean insertion of 553 ps is 53 ps over the 500 ps budget of review finding B3, and
the skew of 149 ps is the tree's largest cost. The tree builder splits every gated net
into a tree for its clock gates and another for its registers ("Clock net stats_clk for
macros has 83 sinks", "stats_clk_regs for registers has 82 sinks"), and balances the two
only by its estimate of each gate's insertion. The unit gates' clock pins already spread
over 200 ps. The worst path after the tree is a register-to-register path inside the
labeller that loses 204 ps to skew alone (source clock 659 ps, capture 454 ps with OCV)::

   stall_map -> u_labeler.window_linked[8]   -186.6 ps (VIOLATED)

A second tree stage with ``-balance_levels`` was started on the same placement. The
option is obsolete in this OpenROAD ("CTS-0132 -balance_levels is obsolete") and built
the same tree to the picosecond, so that run was stopped.

=====================================  ===================
after the tree, before repair          WNS -184 ps, hold -115 ps (8,471 endpoints)
after setup and hold repair            WNS -187 ps, TNS -122 ns, hold -58 ps
hold buffers                           17,109
area after the tree                    24,929 um2, 58%
=====================================  ===================

Global route
------------

Signals route on M2 to M7 with an adjustment of 0.25, the tree on M4 to M7. Global
routing ends with no overflow (31.7% of the resources used, 1,291,004 um of wire).

=====================================  ===================
before repair                          WNS -341 ps, TNS -252 ns, hold -135 ps
after repair                           WNS -431 ps, TNS -309 ns, hold -123 ps
hold buffers added                     782
area                                   25,282 um2, 58%
=====================================  ===================

The repair at global route made setup worse by 90 ps. Its electrical repair is small
(96 slew violations, 166 buffers in 96 nets, 6 cells resized, cells moved 1,261 um in
total and at most 20 um), yet a copy of the stage that stops after it (P08g, on a rebuild of
the same tree that read -343 ps before repair against P08's -341) reads -512 ps there, most of it in the table (-512) and
the labeller (-397). The setup repair that follows won back 80 ps of that. A second copy
timed the design between the electrical repair and its legalisation:

==============================================  ===========
global-route parasitics, SS                     WNS
==============================================  ===========
before repair                                   -343 ps
after ``repair_design``                         -282 ps
after ``detailed_placement`` and the
incremental global route                        -512 ps
after the setup repair (P08)                    -431 ps
==============================================  ===========

So the electrical repair itself gains 61 ps, and the loss of 230 ps comes in the
legalisation that follows it (at most 20 um of movement) and the incremental route of
the nets that it touched. Total wire length hardly moves (1,291,004 against
1,291,081 um), so a few critical nets must have grown, and the next run should name
them.

The tree also reads worse on global-route parasitics than on placement estimates: the latest register behind a group gate arrives at 785 ps against 662 ps on
the same database with placement parasitics, and the local skew under one group gate
rises from 53 to 131 ps, so a leaf net of the tree is routed far longer than estimated.
The worst endpoints after repair are in the table (-431 ps), stats (-351), labeller
(-339) and top-level control (-290). Hold at FF is left at -123 ps on the read data of
stats bank 0 (port_word flops), which the ECO stage is written to repair on extracted
parasitics. That stage has not run yet.

The first detailed route stopped at once on its layer options::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Commit 9c430eb sets the layers with ``set_routing_layers`` and the stage was run again
from the saved global-route database.

Detailed route
--------------

Detailed routing ran at twelve threads. Its first pass took 33 minutes and left 73,894
violations, most of them on M2 (19,725 end-of-line keep-out, 6,705 shorts, 6,305 to
recheck) and M3::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   3684      0   1566      0    892
   Metal Spacing      194      0   1957      0   5009      0   1168
   Short                0      1   6705    339   3024     64   1446
   eolKeepOut           0      0  19725      0   5125      0   4341

The second pass was at 60% with 47,563 after 29 minutes, and the router held 43 GB of
the machine's 47 GB, so nothing else that needs memory could run beside it. At that
rate the route would not have ended in the time available, and it was stopped there. There
is no routed database, GDS or sign-off run from P08. We take the tree stage's 17,109
hold buffers to be the main load on M2, though that has not been measured. Twelve
threads cost more memory than the machine can spare for a second job, so the next route
runs at six.

The project's own checks
------------------------

With no final netlist, the checks ran on the latest database that P08 wrote, the tree
stage's (placement parasitics), and the gating check on the placed one.

==========================  ======================================================  ======
check                       result                                                  verdict
==========================  ======================================================  ======
clock gating, SLVT          97.96% of flops behind three gate levels, 12.08% SLVT   pass
four-state reset            no control output unknown in 200 cycles after reset     pass
scan shift                  16 of 16 chains shift 256 bits (longest 1,040 flops)    pass
SRAM enables in idle        none from 5,972 to 7,973 ns (RTL)                       pass
power at TT                 idle 3.4%, preview 45.2% of full load (28.1 mW)         fail
hot spot                    hottest window 61.8 um from the keep-out                fail
==========================  ======================================================  ======

The scan shift first lost about half the bits of 5 chains on this netlist, because the
kit's zero-delay models race behind the tree in Icarus. With a delay of one time unit on
every flop output (commit 232e7e4) all 16 chains shift, and a copy of the netlist with
one SI pin tied low fails with 15 of 16. The preview ratio was 37.7% on a placed netlist
without the tree. The tree now takes 7.3 of the preview's 12.7 mW of standard-cell
power, against 13.0 of 28.1 mW at full load. The hot spot moved to the west input
registers and their tree (0.93 mW in one window, against 0.33 mW in the hottest window
that touches the keep-out).

Where the late registers come from
----------------------------------

Two probes on the tree-stage database looked for the cause of the 149 ps skew. The first
held every tree cell in place through the tree stage's repair (a copy of the stage with
the buffers, loads and gates set FIRM) and the second only measured how far they moved
without that. Only 98 of the 4,308 tree cells moved, by at most 4.2 um, so legalisation
does not explain the late registers, and the FIRM copy was stopped.

The latest registers (659 ps) are the map output's counters and ``stall_map``. Their
path runs through the root gate, four delay buffers that the builder added to balance the
unit gates, the output unit gate (ICGx2, 103 ps slew) and then a group gate that is an
ICGx1 driving 10.3 fF at 160 ps of slew::

   u_cg_out.u_icg/GCLK (ICGx2_ASAP7_75t_R)   12.9 fF  103.1 ps slew   58.7 ps
   _172921_/GCLK (ICGx1_ASAP7_75t_R)          10.3 fF  160.1 ps slew   87.1 ps
   clkbuf_0__091593_/Y (BUFx16f)              18.5 fF   28.6 ps slew   38.4 ps

Every group gate is the smallest ICG, because synthesis maps them so and the flow keeps
``ICG*`` out of repair, so nothing sizes a gate to the wire that the tree hangs on it.

A third copy of the tree stage (P08e, on the same placement) swapped all 353 ICGx1 group
gates for ICGx3 before the tree was built, and changed nothing else:

=================================  ===========  ===========
after the tree's repair, SS        P08          P08e
=================================  ===========  ===========
mean register insertion            553 ps       542 ps
register skew                      149 ps       131 ps
latest register                    659 ps       629 ps
WNS, TNS                           -187 ps,     -140 ps,
                                   -122 ns      -102 ns
hold buffers                       17,109       15,441
area                               24,929 um2   24,816 um2
=================================  ===========  ===========

Before repair the gain was 12 ps (WNS -172 against -184), and it grew through the repair
because fewer hold buffers were needed. The swap is in the tree stage from commit
90046c2. The unit gates' clock pins still spread over 199 ps, so the split into gate
and register trees remains the larger cost.

What the run shows
------------------

The tree is now the largest cost. Before the next full run, the gated nets should get
one balanced tree for gates and registers together (the builder's own split leaves the
unit gates 200 ps apart), or our own trunk to the unit and group gates with the
registers' trees below it, and fewer hold buffers should follow from the lower skew.
At global route the legalisation and incremental route after the electrical repair cost
230 ps, mostly in the table, so the next run should find the nets that grew there and
keep the table's cells from moving in that step.
