Tradewind-MOS integration
=========================

``tradewind`` is one flat hard block in ASAP7, 183.60 x 257.04 um, with nine SRAM macros
inside. It runs at 1.0 GHz on ``clk`` and 100 MHz on the asynchronous ``ring_clk``. Its
signal pins sit on all four edges on M4 and M5, its supplies come in on M8 and M9 straps
under the chip's bumps, and a 15 x 15 um keep-out north-east of its centre is left for the
SoC's thermal sensor. These notes are for the team that places and times the block in the
chip.

The block is not signed off. Every figure below names the run that made it. Most come from
run P10a, the frozen RTL of commit 5c9b29a through the flow of commit 1d7bd99. P10a has an
older floorplan than the current flow: its die was 179.55 x 251.37 um, its keep-out sat
3.6 um east and 32.2 um north of the centre, its west pins were packed into a third of
the edge, and its detailed route still holds 17,626 violations. It is the only run that
reached a final database. The outline, pins and keep-out given here are those of the
current floorplan (commit a67e08a, run P15 placed). The views listed next were built from it
by ``make views`` at commit 10da3f3 and read back by ``make check-views`` at commit
a762d74. Figures that rest on the SRAM models are estimates, because those models have a
typical view only. They are marked as such.

Views
-----

``make views`` writes every view into ``build/views/`` from the final database, its DEF,
netlist and extraction. ``make signoff`` builds them after the sign-off run and the
project's own checks.

=======================  ==============================================  ===================
file                     contents                                        corner
=======================  ==============================================  ===================
``tradewind.gds``        layout, a copy of the final GDS
``tradewind.lef``        abstract: pins, supply straps, obstructions,
                         keep-out
``tradewind_ss.lib``     timing model, func mode                         SS, 0.63 V, 100 C
``tradewind_tt.lib``     timing model, func mode                         TT, 0.70 V, 25 C
``tradewind_ff.lib``     timing model, func mode                         FF, 0.77 V, 0 C
``tradewind.v``          final netlist without filler, decap and tap
                         cells
``tradewind_ss.spef``    extracted parasitics                            SS
``tradewind_tt.spef``    the same extraction                             TT
``tradewind_ff.spef``    the same extraction                             FF
``tradewind_func.sdc``   func constraints as signed off                  references at SS
                                                                         and FF
``tradewind_shift.sdc``  shift constraints as signed off                 references at SS
                                                                         and FF
``tradewind_bist.sdc``   bist constraints as signed off                  references at SS
                                                                         and FF
=======================  ==============================================  ===================

The kit's extraction rules have one process corner, so the three SPEF files are the same
extraction under three names. The SDC files are written by OpenSTA from the project's
constraints with every object and reference pin resolved, in ps and fF, the kit's Liberty
units.

Outline and pins
----------------

The block's origin is its lower left corner. The core is inset by 2.16 um (eight rows) on
every side. Every signal pin is a 0.084 x 0.024 um rectangle on the die edge, placed by
OpenROAD's pin placer from the placement, at least seven tracks (0.336 um) apart, so pin
positions move from run to run. Each interface stays on its edge and layer
(``flow/pins.tcl``), and the floorplan check holds every run to that.

=====  =====  =====  ================================================  =====================
edge   layer  pins   ports                                             span in P10a (um)
=====  =====  =====  ================================================  =====================
west   M4     648    ``clk``, ``rst_n``, ``vec_*``, ``rdb_*``          y 0.78 to 250.57
east   M4     358    ``map_*``, ``mdl_*``                              y 2.70 to 186.16
north  M5     22     ``ring_*``                                        x 48.11 to 55.60
south  M5     37     ``scan_*``, ``test_mode``, ``bist_*``             x 0.78 to 46.28
=====  =====  =====  ================================================  =====================

The spans above are P10a's, where the closest pins stood 0.096 um apart, two tracks; in the
current floorplan the pin placer keeps seven tracks between pins, and the 648 west pins
spread over most of the 257 um edge. In P10a ``clk`` sat at y = 116.17 um on the west
edge and ``ring_clk`` at x = 54.06 um on the north edge. Every
port is driven or received through one buffer beside its pin, and the first and last
registers stand in strips along the edge, so the chip sees one buffer's load or drive at
each pin. The abstract marks ``clk`` and ``ring_clk`` as clock pins. The kit's LEF carries
no antenna rules, so the abstract has no antenna areas.

The abstract obstructs M1 to M7 over the whole block, because the block's own routing uses
them everywhere. M8 and M9 carry only the supply straps, which are the abstract's supply
pins, so the chip may route its own grid over the block on those layers between the straps.

Keep-out and thermal sensor
---------------------------

The keep-out is a 15 x 15 um square with no cells, no taps and obstructions on M1 to M4.
The floorplan script places its bottom edge a twentieth of the core height above the
core's centre, and its east edge 6.08 um (a macro halo and a 5 um lane of rows) west of
the inner column of statistics banks. In the current floorplan its centre lies 24.6 um east
and 20.3 um north of the core centre (run R11; 24.2 and 20.2 um in P15, whose views were
delivered). In P10a it covered x 85.914 to 100.914 um
and y 150.390 to 165.390 um, 3.6 um east and 32.2 um north of the core centre. The abstract repeats its M1 to M4
rectangles inside the whole-layer obstructions, so that the chip's flow can find it.

The SoC's thermal sensor goes in this square. Only M1 to M4 are free there. The block's
M5 to M9 grid straps cross it, and in P10a 254 signal nets on M5, 179 on M6 and 106 on M7
passed over it. The sensor's cells and wiring must therefore fit inside the square on M1 to
M4, and how its signals leave the square has not been settled.

The keep-out stands beside the label table because the table was expected to be the
hottest part of the block. On P10a's routed database it was not. The hottest 15 x 15 um
window of the full-load power map lay 67.8 um away, over the west input registers and their
clock tree (0.81 mW against 0.39 mW in the hottest window touching the keep-out). This is an
open item, and the power map is an estimate because it includes the SRAM models.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 to 0.77 V over the corners. Its
grid (``flow/pdn.tcl``) rises from the cell rails to two mesh layers that carry no
signals.

=====  ========  ===========  ===========================================================
layer  width um  pitch um     use
=====  ========  ===========  ===========================================================
M1     0.018     0.54         cell rails, following the rows
M2     0.018     0.54         doubled rails
M5     0.12      5.4          vertical straps, also over the SRAMs at 2.7 um to their M4
                              supply bars
M6     0.288     5.4          horizontal straps
M7     0.544     10.8         vertical straps
M8     1.6       12.5         horizontal straps, supply only
M9     1.6       12.5         vertical straps, supply only, under the bumps
=====  ========  ===========  ===========================================================

On M8 and M9 each net repeats every 12.5 um and the two nets alternate 6.25 um apart. A
``VDD`` strap on each layer runs through the die's centre, (91.80, 128.52) um in the
current floorplan. In P10a's abstract ``VDD`` had 34 strap pins (19 on M8, 15 on M9) and
``VSS`` 33 (19 and 14).

The block is fed from bumps on a 50 um pitch for each rail, 16 um pads, with the ``VSS``
array offset from ``VDD`` by 25 um in both axes and a ``VDD`` bump at the die's centre. The
chip must therefore place the block with its centre on a ``VDD`` bump site. Relative to the
block's origin the bumps stand at (current floorplan, ``signoff/tradewind.power.toml``):

======  =====  ==================================  ===================================
supply  bumps  x (um)                              y (um)
======  =====  ==================================  ===================================
VDD     15     41.80, 91.80, 141.80                28.52, 78.52, 128.52, 178.52,
                                                   228.52
VSS     24     16.80, 66.80, 116.80, 166.80        3.52, 53.52, 103.52, 153.52,
                                                   203.52, 253.52
======  =====  ==================================  ===================================

The bottom and top rows of ``VSS`` bumps straddle the south and north edges. Each pad shorts the M9 straps of its
net that run under it, and sign-off takes those straps every 2 um across the pad as ideal
sources (``signoff/tradewind.power.toml``, written by ``flow/sources.tcl``).

The specification allows 3% static drop per rail at 1.25 times full-load power, which is
2.4% at full-load power. In the whole sign-off run on P10a, with one source point for each
strap under a pad, ``VDD`` dropped 6.51% and ``VSS`` 2.70%. With the points every 2 um
under each pad (commit 89d4dce), the same database gave ``VDD`` 6.07% and ``VSS`` 1.46%.
``VDD``'s worst lay in the rows just south of the line memory and residual row macros,
which the current floorplan no longer builds. These figures count the bumps as ideal, so the package, the
bumps and the chip's own grid add to them, and the chip's share must come out of the same
3%. Full-load power in that run was 73.75 mW at TT, 42.84 mW of it in the SRAMs (an
estimate), or about 105 mA at 0.70 V.

Clocks and resets
-----------------

============  ==========  ==========================================  ===================
port          edge        period                                      domain
============  ==========  ==========================================  ===================
clk           west        1.0 ns in func and bist, 10 ns in shift     everything else
ring_clk      north       10 ns, asynchronous to clk                  ring node
============  ==========  ==========================================  ===================

The block's sign-off allows 30 ps of setup and 10 ps of hold uncertainty on both clocks,
so the chip's jitter and its skew at the block's clock pin must stay inside those. The block
builds its own tree from each clock pin. The models give the insertion delay of the rising
edge from the pin to the registers (P10a, without the board driver):

======  =====================  =====================
corner  clk (ps)               ring_clk (ps)
======  =====================  =====================
SS      412 to 592             285 to 336
TT      318 to 467             215 to 256
FF      268 to 403             179 to 222
======  =====================  =====================

With the board driver that sign-off assumes (a ``BUFx2_ASAP7_75t_R``), the mean arrival at
the core registers in P10a was 537 ps at SS and 331 ps at FF. The port budgets below count
from that mean.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low,
assert asynchronously and are released through a two-flop synchronizer in their own
domain. Each must be held low for at least 40 ns (four ring clock cycles), so that both
synchronizers and the command handshake see it. A domain sees its reset released two to
three of its cycles after the pin rises, and the first transfer can be accepted in the
cycle after that. The specification's Clocks and resets and Command handshake sections
give what the other domain sees when one reset is used alone. A reset's release is timed
within 1 ns of the pin, and no hold check is made on it.

Port budgets
------------

The block is timed to these budgets. An input delay is the time after the clock edge at
the block's registers by which the neighbour must have the pin settled, and an output
delay is the time that the neighbour needs after the pin (its wire and setup). Minimum
delays are 0 on every port, so the neighbour must hold its data until the edge has reached
the block's registers, and the block's outputs change no earlier than that edge. Sign-off
drives every input from a ``BUFx2_ASAP7_75t_R`` and loads every output with 5 fF.

=============================================  ==========  ========  ===================
ports                                          direction   budget    clock
=============================================  ==========  ========  ===================
``vec_valid``, ``vec_data``, ``vec_last``      in          400 ps    clk
``vec_ready``                                  out         400 ps    clk
``rdb_valid``, ``rdb_data``, ``rdb_last``      in          500 ps    clk
``rdb_ready``                                  out         500 ps    clk
``map_ready``                                  in          450 ps    clk
``map_valid``, ``map_data``, ``map_last``,     out         450 ps    clk
``map_record``
``mdl_ready``                                  in          500 ps    clk
``mdl_valid``, ``mdl_data``                    out         500 ps    clk
``bist_done``, ``bist_fail``                   out         500 ps    clk
``ring_in_*``, ``ring_out_ready``              in          4 ns      ring_clk
``ring_in_ready``, ``ring_out_valid``,         out         4 ns      ring_clk
``ring_out_data``
``scan_in``, ``scan_out``                      both        4 ns      clk, and ring_clk
                                                                     for chain 15; shift
=============================================  ==========  ========  ===================

``bist_en`` needs no budget. It is asynchronous to ``clk`` and passes a two-flop
synchronizer on ``clk``, and its path from the pin to the synchronizer is held within one
core period (1 ns).

In the SDC files each delay refers to one register's clock pin (``-reference_pin``), the
one nearest the mean clock arrival at SS and FF. In P10a's files they are:

=====  =====================================  =======================================
mode   clk                                    ring_clk
=====  =====================================  =======================================
func   ``u_solver.operand[6]$_DFF_P_``        ``cmd_cfg[66]$_DFF_P_``
shift  ``u_pass_ctrl.req_sync$_DFF_PN0_``     ``u_ring_node.aborted_sync$_DFF_PN0_``
bist   ``u_solver.operand[0]$_DFF_P_``        ``cmd_cfg[66]$_DFF_P_``
=====  =====================================  =======================================

A chip that balances its tree so that the neighbours' registers are clocked with the block's
registers, using the insertion delays above, sees the budgets unchanged. Against the clock
at the block's pin, an input budget grows by the mean arrival (400 ps becomes about 937 ps
at SS) and an output budget shrinks by it.

The block does not meet all of these yet. The worst port slack in P10a, from the block's own
sign-off constraints with 5% on-chip variation, was:

=============  ==============  ==============  ==========================================
interface      setup at SS     hold at FF      worst port
=============  ==============  ==============  ==========================================
vector in      -11.1 ps        -12.6 ps        ``vec_valid``
readback in    -97.0 ps        -20.8 ps        ``rdb_valid``
map in         -97.0 ps        +27.7 ps        ``map_ready``
model in       +27.7 ps        +47.1 ps        ``mdl_ready``
vector out     +339.0 ps       +91.5 ps        ``vec_ready``
readback out   +248.9 ps       +86.8 ps        ``rdb_ready``
map out        +48.7 ps        +33.7 ps        ``map_valid``, ``map_data[95]``
model out      +90.0 ps        +36.1 ps        ``mdl_valid``, ``mdl_data[114]``
=============  ==============  ==============  ==========================================

The misses are on the handshake inputs. At SS their worst paths end at the enables of two
group clock gates (``rdb_valid`` and ``map_ready`` both at -97.0 ps). They are part of the
setup and hold misses in ``signoff/pending``.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with one
corner's Liberty, the final netlist and its SPEF, and the func constraints less
``set_driving_cell`` (``flow/view_timing.tcl``). With both corners loaded, the FF model
took nearly the SS clock-to-output (690 ps against 424 ps on ``vec_ready`` in P10a, where
SS gives 708 ps), and the clock port's board driver, about 70 ps at SS, would be added to
every arc. A model holds setup and hold arcs at the inputs, clock-to-output tables over the
load at the outputs, and the clock tree insertion delays. The ring ports are modelled
against ``ring_clk``. Ports that the core never reads (``vec_last``, ``rdb_last`` and the
32 unused readback bits) have no arcs, and the test ports have none, because func held them
constant when the views were built. ``bist_en`` is free in func in the current constraints,
as an asynchronous input to its synchronizer. There are no shift or bist models, and no
power data.

The models are nominal. ``write_timing_model`` leaves out the block's 5% derates and the
clock uncertainty, so the chip must apply its own uncertainty, and the block's derates are
missing from the arcs. It also gives each output one clock-to-output arc, taken from the
late paths, so hold at the block's outputs reads optimistic by the spread between the late
and early paths.

``make check-views`` reads every view back with the tool that would use it. KLayout reads
the GDS, whose extent must equal the abstract's outline, and OpenSTA reads each mode's SDC
onto the netlist with every object matched. OpenROAD then reads the abstract and each model
into a test top that instantiates the block with every pin on a top port of the same name,
and checks the pins, supply straps, obstructions and keep-out. It times every link port
there, with the top's port delays set to the budgets plus the reference register's clock
arrival, and compares the slack with the block's own timing of the same ports on the final
netlist and SPEF (``sta``, the func SDC from the views). The table gives the largest
difference at any one port in P10a, against the block without its derates, and what the
derates cost.

======  ==============  ==============  ====================  ===============
corner  setup           input hold      output hold, model    derates cost
                                        optimistic by         up to
======  ==============  ==============  ====================  ===============
SS      11.9 ps         6.3 ps          47.0 ps               71.9 ps
TT      10.6 ps         2.9 ps          35.5 ps               55.5 ps
FF      9.1 ps          3.5 ps          28.6 ps               45.3 ps
======  ==============  ==============  ====================  ===============

The models thus agree with the block to 12 ps on setup and 7 ps on input hold, which is
good enough for placement and budgeting. The chip should sign the block's interface off
flat, with ``tradewind.v``, the SPEF and the block's SDC, or add the last two columns as
margin: up to 47 ps on hold at the block's outputs and up to 72 ps on every port path at
SS.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high and
``bist_en`` low. There are 16 chains, each from ``scan_in[n]`` to ``scan_out[n]`` on the
south edge.

==========  ==========  ===================  ===============================
chains      clock       length in P10a       notes
==========  ==========  ===================  ===============================
0 to 14     clk         1,039 or 1,040       slices of the core, both ends
                                             on the south edge
15          ring_clk    492                  the ring node's registers
==========  ==========  ===================  ===============================

ASAP7's scan flop has only an inverted output, so every flop inverts the data it passes
and a chain of odd length shifts out the complement of what was shifted in. Outside shift
each ``scan_out`` is its last flop gated by ``scan_en``, so it stays low. ``test_mode``
opens every clock gate. The scan shift simulation passed on all 16 chains of P10a's routed
netlist (256 bits each). No test patterns have been generated, and capture is not timed as a
mode of its own.

Memory BIST runs while ``bist_en`` is high, with ``clk`` at 1.0 GHz and ``scan_en`` and
``test_mode`` low. ``bist_en`` may change at any time, because it passes a two-flop
synchronizer on ``clk``, so BIST starts at the third rising edge after it rises. It runs
March C- on all nine SRAMs at once, about 2,570 cycles, then raises ``bist_done``, with
``bist_fail`` set if any read missed. Both stay until the third edge after ``bist_en``
falls. A pass that is running when ``bist_en`` rises is abandoned and must be started
again, the streams are not ready during BIST, a ring command waits until ``bist_en``
falls, and the SRAM contents are lost. BIST passed in sign-off's gate-level
simulation of P10a's final netlist.

Estimates and what was not checked
----------------------------------

The SRAM models (``fakeram_256x128``, ``fakeram7_128x64``, ``fakeregfile_128x64``) have one
typical Liberty view. Sign-off uses it at every corner with 10% derates, and the models use
it as it is. Every figure that includes them is an estimate: the block's internal timing
behind the port registers, the SRAM share of the power (42.84 mW of 73.75 mW), the static
IR drop, and the power map behind the hot spot. The port arcs themselves do not pass through an SRAM,
since the first and last registers are flops in the edge strips.

Not checked so far:

- Views of a signed-off database. Every figure here is from P10a, which fails DRC, LVS and
  routing in sign-off.
- The abstract in a chip floorplan, with a top-level router and grid.
- Flat timing of the block inside a top, and the chip's share of the IR drop.
- The route out of the keep-out for the thermal sensor.
- Test patterns and capture timing.

Open items
----------

Each stands in ``signoff/pending`` with its figure from the whole sign-off run on P10a,
unless noted.

- Setup misses by 405 ps at SS inside the block (3,351 endpoints) and at the handshake
  inputs above. Hold misses by 58 ps in shift at SS from ``scan_in[0]`` and by 21 ps at FF
  from ``rdb_valid``.
- Routing, DRC and LVS fail on P10a's unfinished route (17,626 router violations, 722
  shorts).
- Static IR drop, ``VDD`` 6.07% against 2.4% with the current feed points.
- Clock port skew (78 ps against 50 on ``u_pass_ctrl.vec_valid_seen``) and clock slew at TT
  (190 ps against 60 on 117 pins).
- Slew on 376 pins at SS and no buffer on the scan outputs, both mended in the flow since,
  with no routed run yet.
- The hot spot lies 67.8 um from the keep-out.
- Preview power is 46.5% of full load against 40%, and utilization 57.8% against 54%.
- The RTL comparison in sign-off, mended in commit 9b0a95a with no layout from it yet.
- In the models, the missing derates and the optimistic output hold above (not in
  ``signoff/pending``, which lists sign-off's and the specification's targets).
