T2, E3, P19 and T3: where the tree loses setup, and the shift repair's cost
==========================================================================

These four runs decided the clock tree's useful skew and port balance, the shift hold
repair under the functional SDC and the slew repair in the ECO stage. Their build folder,
logs and layout pictures were lost with the build machine before they were committed, and
so were the scripts as first written. The figures below are the ones noted while the runs
went on. The scripts were written again (``flow/useful_skew.tcl``, ``flow/shift_hold.tcl``,
``flow/eco.tcl``), and run R1 is their first run from synthesis.

T2: setup is lost at the tree
-----------------------------

On P18's placement (-21.1 ps placed) the first timing with the built tree read -247.9 ps
at SS before repair. Two causes stood out in the 3,000 worst paths. Clock gate enables
start about 200 ps behind their gate's clock, because the gate sits near the top of its
branch while the registers that launch its enable sit at the leaves. And 66 launch
registers start nearly all of those paths, most of them broadcasting: the reset
synchronizer, the lanes' shared model and the label buffer.

Clocking each such register from an earlier buffer of its own branch, never above its own
gate and within what its own inputs allow, took one round on 31 registers and gave
-147.9 ps before repair. The 979 registers on port paths (sign-off's count) spread to
616.7 ps around a mean of 548.4 ps on that tree, against sign-off's 50 ps about the mean;
moved onto the taps nearest the mean, the latest arrived at 581.5 ps, 33.1 ps after it.

P19 and T3: the shift repair under the shift SDC
------------------------------------------------

P19 took P18's netlist through the floorplan with run IR1's grid and the table's padding,
the tree with useful skew and the shift repair of review row L7, which then read the
shift SDC (``scan_en`` at 1, a 10 ns period). That repair put 377 hold buffers where it
could not see functional setup and took the worst setup after the tree from -123.8 ps to
-205.9 ps. The repair now runs under the functional SDC with ``scan_en``, ``test_mode``
and the scan inputs left free, so every buffer is weighed against functional setup.

T3 is P19's placement with that repair. It found 17 shift endpoints and cost no setup:

===========================  ===========  ===========
figure                       P16          T3
===========================  ===========  ===========
after the tree and repair    n/a          -123.8 ps
global route, before repair  -111.6 ps    -145.4 ps
global route, after repair   -159.8 ps    -148.7 ps
global route rip-up rounds   13           9, no overflow
hold buffers (tree stage)    n/a          4,351
router violations, pass 1    56,082       48,087
pass 2                       18,065       12,118
pass 3                       17,681       10,971
===========================  ===========  ===========

The router held 44.5 GB at its peak on eight threads and took 41, 65 and 50 minutes for
its first three passes. T3 was still routing when the machine was lost, so no sign-off
figure exists for it. On T3's global route at TT, 21 register clock pins were over 60 ps
of slew (worst 74.5 ps), 7 of them on two gate outputs that useful skew had loaded. The
rewritten script undoes a move whose own clock pin reads over 60 ps at SS on placement
parasitics, or that takes its new net past that. The worst paths at global route were in
the labeller, the top's registers and the table's loops.

E3: the ECO stage on P16
------------------------

The ECO stage on P16's routed database, with the shift repair under the functional SDC,
took shift hold from -91.9 to +5.0 ps and setup from -256.4 to -221.1 ps before its
router. With ``repair_design -slew_margin 10 -cap_margin 10`` first, the 883 pins over
the slew limit in sign-off's electrical check fell to 249. Its router held 43 GB before
its first pass ended and was stopped, so no sign-off run read the result.

What went unchecked
-------------------

No database of these runs was read by sign-off. The T2 and T3 figures come from the
flow's own reports on placement and global-route parasitics.
