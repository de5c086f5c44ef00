R1: the tree with slew repair, useful skew and port gates, to global route
=========================================================================

R1 is the first run from synthesis with the tree stage written again after the loss of
runs T2 to T3 (run record of T2, E3, P19 and T3). It takes the frozen RTL (the RTL
before merge 41a303d) through the floorplan, grid and placement of P19, which it
reproduces exactly (-21.1 ps placed after six repair calls, 22,689 um2), and then the
tree and global route of the flow of commit f3808f2: the slew repair, useful skew on the
launch registers, the port gates and port registers, the slew repair again, and the
shift hold repair under the functional SDC. It was judged at global route and not
detail-routed, since setup is still 13% of the period short.

The tree
--------

The tree builder leaves 124 register clock pins over 60 ps at SS on placement
parasitics, worst 153.0 ps at ``sums_valid``. Most sit on leaf nets of 60 to 120 um
with one buffer. ``flow/clock_slew.tcl`` sizes such a net's driver up, or splits the
net in two halves behind a buffer each, in four rounds::

   Clock pin slew, after the tree: 124 register clock pins over 60 ps, worst 153.0 ps
   Clock slew, round 1: 16 nets over 60 ps, 9 drivers sized up, 7 nets split
   Clock slew, round 2: 9 nets over 60 ps, 1 drivers sized up, 8 nets split
   Clock slew, round 3: 3 nets over 60 ps, 2 drivers sized up, 1 nets split
   Clock slew, round 4: 3 nets over 60 ps, 1 drivers sized up, 2 nets split
   Clock pin slew, after the slew repair: 1 register clock pins over 60 ps, worst 62.5 ps

Useful skew moved 15 of the 40 launch registers tried (8 more moves were undone for
slew), the reset synchronizer of lane 0 among them, 140.4 ps earlier: it starts 293 of
the failing paths. The first try, with moves limited to nets within 15 um, moved none
of the synchronizer's and stayed at -249.7 ps; its earlier nets lie 31 to 42 um away,
so the reach is 45 um.

==================================  ==========  ===========
figure (SS, placement parasitics)   after tree  after moves
==================================  ==========  ===========
worst setup slack                   -247.9 ps   -145.9 ps
register clock pins over 60 ps      124         0
mean insertion, core registers      553.6 ps    553.3 ps
port registers, worst off the mean  107.0 ps    79.9 ps
==================================  ==========  ===========

The port registers stay out of sign-off's 50 ps. Two gates moved up their branches
(the BIST and output unit gates); the map output's group gate, with 192 port registers
up to 68.5 ps late, could not, because its enable fails by 60.2 ps, and the stream
input's registers behind their own gate stay 74 to 80 ps late (``u_stream_in.vec_port``).

After repair the tree stage ends at -126.9 ps (T3 -123.8 ps), hold +12.9 ps at FF, and
24,121 um2 (53%). Repair and legalisation left 6 clock pins over 60 ps again (worst
87.6 ps), so the slew repair now also runs after repair (commit cf12b59).

Global route
------------

Nine rounds of rip-up and no overflow, 1,326,315 um of wire, as in T3; the congestion
report after five rounds holds two cells of overflow, at (130, 50) and (80, 135) um.
The layout picture is ``runs/r1_route_global.png``.

======================  ===========  ===========  ===========
figure                  P16          T3           R1
======================  ===========  ===========  ===========
before repair           -111.6 ps    -145.4 ps    -148.9 ps
after repair            -159.8 ps    -148.7 ps    -133.7 ps
hold after repair       n/a          n/a          +10.1 ps
clock pins over 60 ps   n/a          21 at TT     8 at SS
======================  ===========  ===========  ===========

The worst path after repair runs from ``lb_lanes[1]`` to ``u_labeler.group[8]``
through 28 cells (an adder and compare chain of 967 ps), launched at 586.6 ps and
captured at 459.9 ps: 127 ps of skew against it. The labeller and its table, the top's
registers and the neighbourhood unit hold the other worst endpoints. The starts of the
3,000 worst paths are led by ``stall_map`` (376), ``u_stream_in.vector_lane[0]`` (296),
the port ``map_ready`` (198) and the labeller's merge-pair registers, whose own inputs
fail too. Run R1b adds capture registers moved to later nets (commit 6eba022).

R1b: capture registers
----------------------

R1b repeats R1's tree and global route on the same placement with the flow of commit
382ef46: the endpoints of the 60 worst paths move to later nets below their own gate, or,
with no later net within reach, get a buffer of their own ahead of the clock pin, as far
as their outputs allow; the slew repair also runs after the tree's repair. None of the 60
had a later net within 45 um, and 35 took a buffer (the kept unit's ``port_row`` and
``port_column`` registers among them). The launch registers tried were 30 in place of 40,
because the ranking took 20 by count and 20 by slack (fixed in commit fc65569).

==============================  ===========  ===========
figure                          R1           R1b
==============================  ===========  ===========
after the moves, before repair  -145.9 ps    -145.9 ps
after the tree's repair         -126.9 ps    -126.7 ps
TNS after the tree's repair     -91.5 ns     -87.5 ns
clock pins over 60 ps, after    6            1
global route, before repair     -148.9 ps    -139.4 ps
global route, after repair      -133.7 ps    -137.3 ps
TNS at global route, after      -99.3 ns     -87.8 ns
hold after global route         +10.1 ps     +10.1 ps
clock pins over 60 ps at SS     8            14
rip-up rounds, overflow         9, none      5, none
==============================  ===========  ===========

The capture moves lift the kept unit's endpoints (-113.5 to -92.2 ps after the tree's
repair) and the total, but not the worst path: the neighbourhood unit's endpoints
(-126.7 ps after the tree's repair, paths not read) and the labeller's (-137.3 ps at
global route) lead. R1's second worst path at global route starts at the line memory
``u_labeler.u_linemem.u_ram1``, and the SRAM clock pins sit 67 ps after the core
registers' mean, so an earlier net for the SRAM clock copies, where their input paths
allow, is the next change to try; the labeller's merge-pair loops need the RTL.

R2: the preview RTL from synthesis
----------------------------------

R2 takes main's RTL, with the four preview changes of run record A02, from synthesis to
global route through the flow of commit fc65569 (R1b's, with forty launch registers by
count and forty by slack). Its placement was cut off once in its repair and run again
from global placement.

==============================  ===========  ===========
figure                          R1           R2
==============================  ===========  ===========
placed (six repair calls)       -21.1 ps     -7.2 ps
cell area placed                22,689 um2   22,675 um2
after the tree, before repair   -247.9 ps    -313.2 ps
clock pins over 60 ps, builder  124          143
after the moves                 -145.9 ps    -176.1 ps
port registers off the mean     79.9 ps      49.4 ps
after the tree's repair         -126.9 ps    -130.1 ps
global route, before repair     -148.9 ps    -153.3 ps
global route, after repair      -133.7 ps    -132.9 ps
TNS at global route, after      -99.3 ns     -88.9 ns
hold after global route         +10.1 ps     +10.1 ps
clock pins over 60 ps at SS     8            2 (worst 65.5 ps)
rip-up rounds, overflow         9, none      9, none
wire at global route            1,326,315    1,322,907 um
area after global route         24,171 um2   24,137 um2
==============================  ===========  ===========

Three gates of port registers moved up their branches, the output, BIST and front unit
gates, and with them every port register lies within 49.4 ps of the mean on the flow's
estimate (sign-off allows 50). The top's registers start worse after the tree (-313.2 ps
before the moves) and end level with R1 once repaired. The layout picture is
``runs/r2_route_global.png``.

What went unchecked
-------------------

No detailed route, no sign-off check and no project check read R1, R1b or R2, and
none measured R2's preview power. Clock slew and port
skew are the flow's figures at SS on placement or global-route parasitics; sign-off
judges slew at TT on extracted parasitics.
