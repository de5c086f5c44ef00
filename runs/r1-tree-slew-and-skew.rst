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

What went unchecked
-------------------

No detailed route, no sign-off check and no project check read R1. Clock slew and port
skew are the flow's figures at SS on placement or global-route parasitics; sign-off
judges slew at TT on extracted parasitics.
