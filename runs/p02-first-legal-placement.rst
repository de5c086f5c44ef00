P02: first legal placement
==========================

The RTL of commit 2d7cbe4 (93,771 cells, 12,220 um2 synthesized, 13,827 flops) went
through every stage to ``place.odb``: a die of 175.50 x 245.70 um, 13,810 scan flops on
16 chains, 15 VDD and 28 VSS bump points, and a legal placement at 53.4% utilization.
``scripts/check_floorplan.tcl`` passes on it.

.. image:: p02_floorplan.png
   :width: 45%
.. image:: p02_place.png
   :width: 45%

The placement picture colours cells by unit: the label table (red) fills its fence
around the keep-out (hatched), between the line memories and the inner bank column.
Grey cells are gates that synthesis left unnamed.

Two flow faults came up on the way. ``insert_buffer`` crashed for the case-analysed test
inputs when given only a net (signal 11 in ``insertBufferAfterDriver``), and without
``-buffer_name`` (in ``makeNewInstName``). Those inputs now get a named buffer ahead of
all their loads. Detailed placement could not place the fenced cells:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance _147227_.

It failed the same way with the fence on the site grid, with the repair buffers added
to the group and with the region made ``INCLUSIVE``. The fence is therefore released
after global placement, and the table's cells move only by their legalization distance.

Placed timing, func mode at SS, ideal clocks, no timing repair yet:

.. code-block:: text

   tns max -1509108.50
   wns max -876.44
   Startpoint: mg_valid[1]$_DFF_P_
   Endpoint: u_labeler.u_alt.queue[242]$_DFF_P_      -762.2   slack (VIOLATED)
   Startpoint: vec_ready$_DFF_PN0_
   Endpoint: u_cg_root.u_icg (clock gating-check)      745.6   slack (MET)

===================  =========  ========  =========
unit                 endpoints  worst ps  failing
===================  =========  ========  =========
label table          2,146      -876      1,179
labeller and table   3,259      -876      1,670
stats                2,942      -656      1,248
solver               530        -494      375
lsq                  389        -379      164
lanes                1,473      -263      140
kept                 1,182      -182      82
nbhd                 177        -166      26
stream_in            1,068      -108      12
map_out              392        +55       0
mbist                18         +71       0
mdl_out              12         +177      0
pass_ctrl            14         +412      0
ring_node            279        +778      0
===================  =========  ========  =========

Endpoints are counted by register name. Registers that synthesis named after a
top-level net (``sums``, ``mg``, ``cmd_cfg``) fall in no row.

The worst path (-1,102 ps on the run before) runs from the line memory's forwarding
register through 30 gate levels of the label table's translation into its queue, so it
is a matter for the RTL, not the placement. The global router's estimate during
placement saw 186 overflowed tiles (0.14%) and a weighted congestion of 0.93.

Run times on 6 threads: synthesis about 4 minutes, floorplan 17 s, power grid 80 s,
scan swap 11 s, global placement with scan stitching 19 minutes, port buffers, repair
and legalization 2.5 minutes.

Not run: timing repair, hold, the clock tree, routing and sign-off's checks. The
labeller's own logic (orange) lies south-west of the table, far from the merge pair.
