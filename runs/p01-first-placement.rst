P01: first full-size global placement
=====================================

The first run took the RTL of commit c2a0235 (107,282 cells synthesized) through the
floorplan, the power grid, the scan swap and timing-driven global placement. It reached
``place_global.odb`` and failed three of the floorplan's own targets.

The label table was not where the floorplan put it. We had made its region
``INCLUSIVE``, and global placement reads only fenced groups, so the log shows a single
region and the table's 2,137 registers went to the south-west corner, 60 um and more
from the line memories:

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: Top-level
   u_labeler.u_alt registers: 2137, mean position (27.3, 55.9) um

The fix is an ``EXCLUSIVE`` region with a ``dbGroup``. Flat synthesis names only the
registers, so the group also takes every gate whose outputs reach only the table's
registers, found by walking back through the netlist (16,503 cells, 2,452 um2). With
that, global placement shows the second region and keeps every member inside it.

The scan inputs were timed through the scan flops' ``SI`` pins in functional mode.
OpenSTA does not disable those checks by the ``scan_en`` case analysis, so the 4 ns
shift budget showed as -3.3 ns at 1 GHz:

.. code-block:: text

   Startpoint: scan_in[14] (input port clocked by clk)
   Endpoint: u_stats.g_bank[2].u_engine.s2_stats[58]$_DFF_P_
   4000.0 4000.0 ^ input external delay
                 -3301.7   slack (VIOLATED)

The func and bist modes now hold ``scan_in`` at 0, and the scan input delays moved to
the shift SDC. The scan outputs are gated by ``scan_en`` at stitching, so outside
shift they are constant, as the RTL ties them.

Utilization came out at 57.5% against 54%, because timing-driven placement repaired
the netlist and added 1,425 um2 (+9.8%) of buffers and sizing. The floorplan now sizes
the core for a tenth more cell area than the scan netlist.

===================================  ===============  ===============
figure                               P01              after the fixes
===================================  ===============  ===============
label table registers in the zone    0 of 2,137       all, fenced
worst slack, func at SS (ideal)      -3,302 ps        -808 ps
utilization                          57.5%            53.4% (P02)
===================================  ===============  ===============

Not checked here: hold, clock tree, routing. The slack figures are from placement
parasitic estimates with ideal clocks.
