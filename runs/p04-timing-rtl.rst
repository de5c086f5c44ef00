P03 and P04: placement after the first timing work in the RTL
==============================================================

P03 took the RTL of commit 518e8c0 through legal placement: the front end, stats and
kept had been re-pipelined on the unit timing script (runs S01 and the commits
2d7cbe4 to 0d09ee4), and the synthesis delay target was lowered from 1,000 to 700 ps,
because ABC had stretched every adder to the full period and left nothing for wires.
P04 is the same flow on commit a10e4b4, which only adds a reset to the map port's flag
register.

.. image:: p04_place.png
   :width: 45%

Placed timing, func at SS, ideal clocks, before timing repair (worst slack by unit, ps):

===============  ======  ======  ======
unit             P02     P03     P04
===============  ======  ======  ======
labeller/table    -876    -950    -718
stats             -656    -232    -289
solver            -494    -212    -193
lsq               -379    -201    -165
kept              -182    -130    -147
lanes             -263    -126    -134
nbhd              -166     -56     -95
stream_in         -108     -92     -94
WNS               -876    -934    -718
TNS (ns)          -1509   -667    -593
===============  ======  ======  ======

.. code-block:: text

   P04  Design area 22003 um^2 53% utilization.
        tns max -593447.50
        wns max -717.70
   synthesis: 90,076 cells, 15,066 flops, 14,373 SLVT cells; 12,360 um2

Every unit but the labeller now sits within 300 ps, where timing repair usually
reaches. The merge loop of the labeller and the active label table is the whole gap:
its worst paths start at the line memory's read data or the registered merge pair and
cross the table's translation and rewrite into its queue, about 28 gate levels. That
needs a new structure in the RTL, not placement effort. The difference between P03 and
P04 on the loop (-950 against -718 ps) is placement variation on the same loop logic.

The root gate's enable from the always-on valid flops arrives at 171 ps against a
required 970 ps. ``scripts/check_floorplan.tcl`` passes on P04 (53.3% utilization,
ratio 1.4000, keep-out 15 x 15 um at +1.6, +31.5 um from the centre with no cells, all
pins on their sides, 15,049 scan flops on 16 chains), and ``scripts/check_gating.tcl``
reads 89.9% of flops behind three gate levels (92% required) and 8.3% SLVT cells.

Run times on 6 threads: synthesis 3.3 minutes, global placement 20.6 minutes,
legalization and repair 1.2 minutes. Not run: timing repair, the clock tree, routing,
hold, and sign-off's layout and timing checks.
