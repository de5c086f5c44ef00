Tradewind-MOS specification
===========================

Tradewind-MOS finds moving objects in burst frames. The motion estimator sends one motion
vector and a confidence for every 8x8 block of a frame that has already been aligned to the
reference. We predict each block's motion from a six-parameter affine model of the camera,
class the L1 residual as strong or weak, grow the foreground from strong blocks into weak
neighbours, and label the foreground in raster order with 8-connectivity. At the end of a
pass the label table is resolved into components (block count, residual sum, bounding box)
and small ones are dropped. From the background we fit a new affine model, which goes to
the aligner and seeds the next pass. A frame gets up to three passes.

The block is one flat level, ``tradewind``, built in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C). This document is the reference for the RTL, the reference model
(``model/tradewind_model.py``) and the testbench. Port and register tables are in
the interface document; this one gives the function, the arithmetic and the structure.

Frames and groups
-----------------

A frame is ``width`` blocks wide (1 to 1,024) and ``height`` rows tall (1 to 1,024). A
group is eight horizontally adjacent blocks, one per lane, so a row holds
``G = ceil(width / 8)`` groups and a pass reads ``G * height`` groups in raster order. Block
``(x, y)`` sits in group ``x / 8``, lane ``x % 8``. Lanes at or past ``width`` in the last
group of a row are invalid. An invalid lane is background, is never fitted, and leaves the
map port as an all-zero lane.

The core counts groups from the configured size. ``vec_last`` and ``rdb_last`` are
carried for the source's benefit and are not checked.

Passes
------

The pass sequencer starts a pass on a ring command. The command names the pass (1, 2 or 3)
and the configuration registers are latched at that moment.

=====  ===============  ===========================  ==============================================
pass   input            classified against           fitted over
=====  ===============  ===========================  ==============================================
1      vector stream    seed model from the ring     background blocks with a vector and confidence
                                                     at least conf_min
2, 3   readback         result model of the pass     blocks with confidence at least conf_min whose
                        before                       readback label is 0 or belongs to a dropped
                                                     component
=====  ===============  ===========================  ==============================================

A pass produces, in this order on the map port: one map group for every input group, one
record for every label that the pass used, and one trailer. On the model port it produces
one model result. The two ports are independent, so the order between them is free. The
pass is over, and the next command is acknowledged, once the trailer and the model result
have both been accepted at their ports.

Preview runs pass 1 alone on every frame. Full load is pass 1 on a busy scene with every
lane valid.

Classification
--------------

The model has six signed 24-bit parameters. ``a0`` and ``a3`` are in units of 1/256
quarter pel, ``a1``, ``a2``, ``a4`` and ``a5`` in units of 1/65,536 quarter pel per block.
For block ``(x, y)`` the prediction is computed exactly and then rounded half up:

.. code-block:: text

   px = floor((a0 * 256 + a1 * x + a2 * y + 32768) / 65536)
   py = floor((a3 * 256 + a4 * x + a5 * y + 32768) / 65536)

The residual is ``|mvx - px| + |mvy - py|``, saturated at 254. A block whose confidence is
0 has no vector, and its residual is 255. The lane computes the prediction incrementally
along the row, which gives the same integers.

==========  ==========================================  =====
class       condition (first match)                     code
==========  ==========================================  =====
no vector   confidence 0                                3
strong      residual >= strong_thr                      2
weak        residual >= weak_thr                        1
background  otherwise                                   0
==========  ==========================================  =====

Neighbourhood
-------------

A block is foreground if it is strong, or if it is weak and one of its eight neighbours is
strong. Neighbours outside the frame, and invalid lanes, are background. The class of a
neighbour is taken from its stored residual, so 255 (no vector) is never strong.

Because the row below must be known, the decision for row ``r`` is made while row ``r+1``
arrives. After the last input group the sequencer pushes one flush row of ``G`` empty groups
through the pipeline, so the last row is decided like the others.

A foreground block is *noise* when none of its five neighbours in rows ``r-1`` and ``r`` is
foreground and none of the three blocks below it is weak or strong. When ``min_size`` is 2
or more, noise blocks keep their foreground bit, get label 0, take no part in labelling and
enter no statistics. When ``min_size`` is 0 or 1 no block is noise.

Labelling
---------

Labels are 10 bits. Label 0 is background, labels 1 to 1,022 are handed out in order from 1
at the start of every pass, and 1,023 is the sink, used when the others have run out. The
labeller works one group at a time in raster order. Its inputs for group ``g`` of row ``y``
are:

- ``F[0..7]``, the foreground bits of the group, with noise blocks cleared,
- ``P[-1..8]``, the labels of blocks ``8g-1`` to ``8g+8`` of row ``y-1`` (0 outside the
  frame and in row 0), and
- ``W``, the label of block ``8g-1`` of row ``y`` (0 when ``g`` is 0).

Every label in ``P`` and ``W`` is first translated through the active label table
(``T`` below). The group's foreground lanes form segments, maximal runs of adjacent lanes
with ``F`` set. The candidates of a segment from lane ``i`` to lane ``j`` are the nonzero
``T(P[k])`` for ``k`` from ``i-1`` to ``j+1``, and ``T(W)`` when ``i`` is 0 and ``W`` is
nonzero.

Segments that share a candidate other than 1,023 are joined, and so on transitively, so
the group falls into local components. In each local component with at least one candidate
below 1,023 the smallest such label is the winner. Every segment of that component gets the
winner, and every other candidate below 1,023 in it becomes a merge of that label (the
loser) into the winner. A segment whose only candidate is 1,023 gets 1,023. A segment with
no candidate gets the next free label, in lane order, or 1,023 once 1,022 labels have been
used. Merges never involve 1,023, and the sink gets no record.

Example: ``P = [0, 7, 7, 0, 0, 5, 5, 0, 3, 3]``, ``W = 0`` and ``F = 11111111``. The one
segment has candidates 7, 5 and 3, so the whole group gets label 3 and two merges are made:
5 into 3 and 7 into 3.

A group's merges are listed in ascending order of loser. The labeller issues two merges a
cycle, so a group with three or four merges takes one more cycle and one with five or six
takes two more.

Active label table
------------------

The table holds up to 64 entries, each a loser, its winner and the group where it was made.
``T(L)`` is the winner of the live entry whose loser is ``L``, or ``L`` when there is none.
When a group's merges are made, every live entry whose winner is one of the group's losers
takes that merge's winner, and then each merge is added as a new entry, in list order. When
all 64 entries are live, the oldest is dropped first and the sticky ``alt_overflow`` flag is
set. After group ``g`` of row ``y`` is finished, and so after its merges have been added,
the entries made at group ``g`` of row ``y-1`` are freed. Dropping one of those entries
still sets ``alt_overflow``. The table is empty at the start of a pass.

A dropped entry costs time but not correctness: a stale label can then reach the labeller
and cause a merge that the statistics table already knows, and ``stats`` links roots, not
labels.

Statistics and resolve
----------------------

For every label from 1 to 1,022 the pass gathers the number of blocks labelled with it
(21 bits), the sum of their residuals (28 bits) and their bounding box (``xmin``, ``xmax``,
``ymin``, ``ymax``, 10 bits each). Merges join labels into components, and the root of a
component is its smallest label. The component's statistics are the sums of its labels'
counts and residual sums and the union of their boxes. A component is kept when its block
count is at least ``min_size``.

The result does not depend on the order of merges or on the table's overflow, because
both are unions over the same sets. The resolve takes 11 cycles for each root and about 19
for each merged label.

The statistics words are cleared at the start of every pass, four words a cycle in the
cycles that the banks have free, which takes at least 256 cycles. A pass that ends sooner
starts its resolve when the clearing is done.

Records and trailer
-------------------

After the pass's last map group, ``map_record`` rises and the block sends one record for
every label from 1 to the last label used (the sink excluded), in ascending order, and then
one trailer with ``map_last``. A record tells the user which component each label of the map
belongs to, so a label that was merged away is not lost. Only a root's record carries
statistics.

=============  =========  ==================================================
field          bits       value
=============  =========  ==================================================
label          9:0        the label
root           19:10      root of its component
kept           20         the component is kept
is_root        21         root equals label
count          42:22      component block count (root only, else 0)
ressum         70:43      component residual sum (root only, else 0)
xmin           80:71      component box (root only, else 0)
xmax           90:81
ymin           100:91
ymax           110:101
=============  =========  ==================================================

===============  =========  ==================================================
trailer field    bits       value
===============  =========  ==================================================
labels_used      9:0        labels handed out, the sink excluded
kept_count       19:10      kept components
sink_blocks      40:20      blocks labelled 1,023
alt_overflow     41         the table dropped an entry (Active label table)
sink_used        42         a block of the pass was labelled 1,023
rb_mismatch      43         a readback pass field was wrong (Kept flags)
pass             45:44      pass number
===============  =========  ==================================================

All other record and trailer bits are 0. The trailer is sent even when the pass used no
label, so every pass ends with exactly one ``map_last``.

Kept flags
----------

The resolve writes one kept flag for every label of the pass: the flag of its component, 0
for unused labels, 0 for 0 and 0 for 1,023. These flags replace the previous ones when the
pass is over, and passes 2 and 3 look up the readback labels in them. A readback block is
fitted when its lane is valid, its confidence is nonzero and at least ``conf_min``, and its
readback label is 0 or a label from 1 to 1,022 whose flag is 0. Label 1,023 counts as
foreground in the fit, because its blocks can belong to a real object. A valid readback
lane whose label word's pass field is not the running pass's number minus 1 sets the sticky
``rb_mismatch`` flag. Reset clears every flag. In every pass a lane is valid by the
configured frame width, and the lane valid bit of a readback label word is not checked.

In pass 1 a block is fitted when its lane is valid, its confidence is nonzero and at least
``conf_min``, and its class is background.

Least-squares fit
-----------------

Over the fitted blocks the block accumulates twelve exact sums in 48-bit registers: ``n``,
``Sx``, ``Sy``, ``Sxx``, ``Sxy``, ``Syy``, and for ``u = mvx`` and ``v = mvy`` the sums
``Su``, ``Sxu``, ``Syu``, ``Sv``, ``Sxv``, ``Syv``. The normal equations of
``mv = a + b x + c y`` share one symmetric matrix ``A`` for both axes. The solver uses its
cofactors, all exact integers:

.. code-block:: text

   C00 = Sxx*Syy - Sxy*Sxy     C01 = Sxy*Sy - Sx*Syy      C02 = Sx*Sxy - Sxx*Sy
   C11 = n*Syy - Sy*Sy         C12 = Sx*Sy - n*Sxy        C22 = n*Sxx - Sx*Sx
   det = n*C00 + Sx*C01 + Sy*C02
   N0 = C00*Su + C01*Sxu + C02*Syu
   N1 = C01*Su + C11*Sxu + C12*Syu
   N2 = C02*Su + C12*Sxu + C22*Syu
   a0 = sat24(trunc(N0 * 256 / det))
   a1 = sat24(trunc(N1 * 65536 / det))
   a2 = sat24(trunc(N2 * 65536 / det))

``a3``, ``a4`` and ``a5`` come the same way from ``Sv``, ``Sxv`` and ``Syv``. ``trunc``
rounds toward zero and ``sat24`` clamps to -8,388,608 .. 8,388,607. The matrix is positive
semidefinite, so ``det`` is never negative. When ``det`` is 0 the result is singular and
carries the model that the pass was classified against.

Model result
------------

============  =========  ===================================
field         bits       value
============  =========  ===================================
a0 .. a5      143:0      24 bits each, a0 in 23:0
pass          145:144    pass number
singular      146        det was 0
alt_overflow  147        the table dropped an entry
sink_used     148        a block of the pass was labelled 1,023
rb_mismatch   149        a readback pass field was wrong
kept_count    159:150    kept components
============  =========  ===================================

When a pass is over its result becomes the held model, which the next pass is classified
against. Pass 1 loads the seed model from the ring registers when it starts. Reset clears
the held model to 0.

Data formats
------------

=================  =====  ===================================================
word               bits   fields
=================  =====  ===================================================
vector lane        32     mvx 11:0 (signed, quarter pel), mvy 23:12, conf 31:24
label word         16     label 9:0, class 11:10, foreground 12, lane valid 13,
                          pass 15:14
readback lane      48     vector lane 31:0, label word 47:32
map lane           24     label word 15:0, residual 23:16
=================  =====  ===================================================

Lane ``i`` of a port occupies bits ``[w*i + w-1 : w*i]`` for its lane width ``w``.

Pipeline
--------

One group enters per cycle. All stages after the input registers move together on one
advance signal from ``pass_ctrl``. A unit that must hold the pipeline raises a registered
stall request, so the advance is a short OR of flops. Every stage register is loaded only
when its group is valid, so synthesis puts it behind a group clock gate.

==========  ================================================================
unit        function
==========  ================================================================
stream_in   port registers and two-entry skid buffers for both streams, frame
            position, flush row
lane x8     prediction, residual, class, pass-1 fit condition
kept        kept flags, readback lookups (one per run of equal labels, four a
            cycle, one extra cycle for a group with more)
lsq         products of the eight lanes, three-stage adder tree, twelve sums
solver      the sequential solve above, one shared multiplier and divider
nbhd        residual rows in three single-port memories, foreground and
            noise decisions for row r while row r+1 arrives
labeler     segments, candidates, local components, new labels, merges,
            run closures, line memory of the row above
alt         active label table and translation of the labeller's window
stats       cache of closures and merges, read-modify-write of four banks,
            root finding, resolve, records
map_out     map and record output register with a skid buffer
mdl_out     model result output register
ring_node   ring packets, registers, request to the core
pass_ctrl   pass sequence, held model, advance, root and unit clock enables
mbist       March C- on all nine memories
==========  ================================================================

The labeller and the table form the one-cycle merge loop: a registered merge pair is
compared with every live entry, the matches are rewritten, and the next group's label
choice sees the result. Both winners of a cycle's merges enter the next label choice as
masked candidates, so chained merges (7 into 5, then 5 into 3) resolve in one cycle.

A run closure carries a label, its block count, residual sum, ``xmin``, ``xmax`` and row.
A run that continues into the next group is closed there, with the label of its last
group. Blocks labelled 1,023 are in no closure: a run labelled 1,023 gets none, and a run
whose first groups got 1,023 is closed from its first block with a real label. The
``stats`` cache combines closures and merges of one label, so an object's rows cost one
read-modify-write when its label leaves the cache. A read-modify-write takes two accesses of a single-port bank, and
bank ``label[1:0]`` holds a label's word, so the four banks serve two updates a cycle.

Size
----

The first plan estimated about 51,000 placed standard cells. The first full synthesis
(run S01) gave 91,965 cells, with every unit above its share of that estimate: the
labeller and the table 34,776 cells against 15,500, stats 16,830 against 6,000, lsq
11,721 against 8,000, kept 9,513 against 5,000, solver 6,264 against 3,500, the eight
lanes 5,464 against 3,600 and stream_in 4,523 against 3,000. The excess lies in the
function that the plan fixes (the 64-entry table rewritten in one cycle, the four-bank
read-modify-write and the twelve least-squares sums), not in the lane count. Four lanes
would save only about 8,000 cells and halve the rate of a 50 MP pass, so the design keeps
eight lanes.

The planned size is therefore the measured one. The frozen RTL synthesizes to about
97,400 cells (97,389 in run P13, of which 16,098 are flops and 365 clock gates) and 13,299 um2 of standard
cells, with 7,086 um2 of SRAM macros. The tree stage and the repairs add hold and repair
buffers on top of this count.

Throughput
----------

================================================  ==========================
pattern                                           rate
================================================  ==========================
groups with at most two merges                    one group a cycle, outside
                                                  the patterns below
group with three or four merges                   two cycles
readback group with more than four label runs     one extra cycle
last group of a row that closes five runs         one extra cycle
table full, window label from an oldest entry     one extra cycle
frame one to four groups wide                     up to four cycles a group,
                                                  because the row above passes
                                                  through the line memory and
                                                  the table; at four groups one
                                                  extra cycle a row
picket fence, four separate labels a group        set by the banks of the
                                                  four labels (label bits
                                                  1:0): about 2 cycles a
                                                  group in four banks, 2.5
                                                  in two pairs and 4 in one
                                                  bank
merges closer than about four cycles apart        once three wait (rows where
                                                  most groups merge, and bursts
                                                  of merges in other rows):
                                                  about four cycles a merge,
                                                  five while the banks clear,
                                                  set by the stats walker
end of pass                                       flush row, then 11 cycles for
                                                  each root and about 19 for
                                                  each merged label, for
                                                  resolve and records, and no
                                                  earlier than the end of the
                                                  clearing (Statistics and
                                                  resolve)
fit solve at the end of the pass                  2,800 to 6,000 cycles,
                                                  depending on the sums, and
                                                  about 350 when det is 0
================================================  ==========================

The requirement asks for one group a cycle, plus one cycle for each group that needs more
than two merges. The first two rows meet it and the others miss it, so a picket fence, rows
of merges, bursts of merges in other rows and narrow frames run below the required rate,
and the end of a pass adds the resolve. The testbench measures such scenes beside the busy
workload.

Memories
--------

============  =====================  =====  =================================================
instance      macro                  count  contents
============  =====================  =====  =================================================
u_linemem     fakeregfile_128x64     2      labels of the row above, eight 10-bit labels a
                                            group over both macros; a write is forwarded to
                                            a read of the same address in the same cycle
u_resrow      fakeram7_128x64        3      residual rows r-1, r, r+1 in rotation, eight
                                            8-bit residuals a group
u_eqbank      fakeram_256x128        4      parent 10, count 21, residual sum 28, box 40,
                                            flags; bank = label[1:0], address = label[9:2]
============  =====================  =====  =================================================

Each memory sits behind a wrapper that holds the BIST multiplexer and drives the chip
enable only for an access. No memory is enabled while the block is idle. Read data appears
one cycle after the address.

A macro's read data holds until its next read, through writes and idle cycles, and the
project's simulation models of the three macros behave so. The wrappers of the single-port
memories rely on this and have no output register.

Floorplan
---------

Data flows west to east, and the floorplan follows it. The input registers of both
streams sit along the west edge, whose 648 pins are spread seven tracks (0.34 um) apart
over most of its length, with the lanes and ``lsq`` east of them. The three
residual-row memories stand in a column west of the centre with their pins facing west
toward the lanes and ``nbhd``, and the two line memories stand back to back with them,
pins facing east. Between the line memories and the statistics banks lies the label
table's zone, four keep-outs (60 um) wide, which holds the keep-out and the table's
fence. The four banks stand in two columns back to back in the east half: the inner
column's pins face west toward the table and the outer column's face east, into the
strip along the east edge that also holds the map and model output registers. The ring
node lies along the north edge.

The core is sized for the routed netlist from the synthesized one (figures of commit
385cc25, whose kept flags have a second table of 1,024 flops):

=====================================  ============
item                                   area (um2)
=====================================  ============
standard cells, as synthesized         13,683
growth of every flop into its scan     1,247
flop
growth to the routed netlist, 15.5%    2,314
of the above
a buffer at each port                  78
nine SRAM macros                       7,263
total                                  24,585
=====================================  ============

The growth is what the runs measured: R10 added 15.1% to the scan netlist's cells up to
global route, and P15, sized with 17%, read 53.5% once routed against the 54% planned.
At 54% utilization, with 0.22% of the rows taken by taps, the core needs 45,713 um2. The
west and east edges are 1.4 times the others and the core keeps a margin of eight rows
(2.16 um) on every side. The ratio is exact only at multiples of 1.35 um, a step of
1.9% in area, so the die takes the first whole number of sites whose height in whole rows
gives the core and holds the ratio within 0.05%: 184.52 x 258.39 um (47,678 um2, ratio
1.4004), with a core of 180.20 x 254.07 um.

The keep-out is 15 x 15 um with no cells and M1 to M4 obstructed. It stands at the
table zone's east side, its east edge 6.1 um from the inner bank column, which leaves a
lane of rows for the cells that drive the banks' pins, and its bottom edge a twentieth
of the core height above the centre. Its centre lies 24.6 um east and 20.3 um north of
the core centre. The table's registers, the labeller's window and merge pair registers,
and the gates that feed only them, are placed in a fence of 56.6 x 125.0 um around the
keep-out at 50% density during global placement, because the merge loop broadcasts over
the whole table. A channel of 14 um of rows is kept beside every macro except between
the two bank columns, so that each row gets its taps, and each macro has a halo of
1.08 um for the hold buffers that its inputs need.

The power grid runs from rails on M1 and M2 through straps on M5, M6 and M7 to straps of
1.6 um on M8 and M9 every 12.5 um, which carry no signals. Bumps stand on a 50 um pitch for
each rail, the VSS array offset by 25 um in both axes, and each bump feeds the M9 straps
of its net under its 16 um pad. Sign-off takes the pad's contact as feed points every 2 um
along each such strap across the pad. Signals route on M2 to M7.

Clocks and resets
-----------------

===========  ==========  ==========================  =============================
clock        port        period                      domain
===========  ==========  ==========================  =============================
clk          clk         1.0 ns (10 ns in shift)     everything but the ring node
ring_clk     ring_clk    10 ns, asynchronous         ring node
===========  ==========  ==========================  =============================

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both assert
asynchronously and are released through a two-flop synchronizer in their own domain. Most
flops take a synchronous reset from the synchronizer's output, because ASAP7's scan flops
have no reset pin. The flops that drive handshake outputs (``vec_ready``, ``rdb_ready``,
``map_valid``, ``mdl_valid``, ``ring_in_ready``, ``ring_out_valid``, ``bist_done``) are
cleared directly by the asserting reset, so no port accepts or offers a transfer from the
moment reset asserts until the first cycle after the synchronizer releases.

Each reset must be held low for at least 40 ns, four cycles of the ring clock, so that both
synchronizers and the command handshake see it. A reset is seen by its own domain two to
three cycles after it is released, and the first transfer can be accepted in the cycle after
that.

Command handshake
-----------------

A ring command crosses to the core as a four-phase level handshake. The ring side holds the
command and the configuration stable and raises ``req``; the core synchronizes it, latches
the configuration, starts the pass and raises ``ack`` together with an ``aborted`` bit; the
ring side synchronizes ``ack``, reads ``aborted`` and lowers ``req``; the core lowers
``ack``. The core acknowledges a start command only when no pass is running, ``bist_en`` is
low and neither ``map_valid`` nor ``mdl_valid`` is high, so a command written during a
pass, during BIST or while a transfer of an abandoned pass is on offer waits until that is
over. The ring node copies the configuration registers when COMMAND is written and holds
that copy until it has seen ``ack``, so ring writes after the command never reach it.

=================================  =========================================================
event                              outcome
=================================  =========================================================
core reset alone                   the running pass is aborted and its outputs stop; the
                                   ring registers keep their values. A request that the
                                   core finds high after its reset is acknowledged with
                                   ``aborted`` set at once, also during BIST, and is not
                                   executed, and the ring status shows it
ring reset alone                   the ring node's handshake and packet state return to idle
                                   and ``req`` falls; the configuration registers keep their
                                   values, so a request that the core had already seen
                                   carries the configuration that was written
both together                      both sides idle; no command is pending
=================================  =========================================================

The configuration registers have no reset and must be written before the first command.

STATUS bit 1 follows the ``aborted`` bit of the last acknowledge. A core reset that cuts a
pass after the ring node has seen its acknowledge leaves bit 1 clear, and the missing map
trailer and model result show what happened.

``bist_en`` passes a two-flop synchronizer on ``clk``, and only its output is used. It
abandons a running pass in the same way as its end, but without outputs: the map port takes
no more map groups or records and drops those that wait behind the port, and no model
result is sent. The interface's Requests that meet gives the clock edges and what an
abandoned pass leaves.

Clock gating
------------

A root gate on ``clk`` is enabled while reset is held, while the synchronized ``bist_en``
is high and for two cycles after it falls, while a command request is pending, while
``vec_ready`` or ``rdb_ready`` is high, while a stream valid has been captured, and while
any unit is busy. Because ready is high only when the root clock runs, a group can never be
accepted while the data registers have no clock. ``vec_valid`` and ``rdb_valid`` are
captured by always-on flops in the west strip.

Unit gates follow the pass state, and register-group gates come from the load enables. The
labeller and the active label table share one unit gate. The kept flags, both the 1,024
that the lookups read and the table that the resolve writes with its row buffer, have a
unit gate of their own. It opens during reset, on ``kf_clear`` and ``kf_we``, for the row
copy in the cycle after a write and for the copy into the lookup table at the end of a
pass, so between passes their group gates see no edge. The pass sequencer's configuration
and model registers have a unit gate that opens only on a start and the cycle after it, and
during a pass on a done pulse or ``bist_en``.

The ring node has the same three levels on ``ring_clk``. ``ring_in_valid`` is captured by an
always-on flop, and the ring root gate opens while either of its two unit gates is open. The
packet gate opens for a captured valid, while ``ring_in_ready`` or ``ring_out_valid`` is high,
during a packet and during reset. The register gate opens during reset, while a command
executes and when the command state changes, so it stays shut while a command waits for its
acknowledge. The reset and handshake synchronizers run on the free ring clock.

Every gate's test enable is ``test_mode``. At least 92% of flops sit behind all three levels.

Modes
-----

=======  ====================================================  =================================
mode     held                                                  purpose
=======  ====================================================  =================================
func     scan_en 0, test_mode 0, scan_in 0                     normal operation
shift    scan_en 1, test_mode 1, bist_en 0, clocks at 10 ns    scan shift through 16 chains
bist     bist_en 1, scan_en 0, test_mode 0, scan_in 0,         March C- on all nine memories
         clk at 1.0 ns
=======  ====================================================  =================================

In func ``bist_en`` is left free, and its path to the synchronizer is held within one
``clk`` period. Outside shift each scan output is its chain's last flop gated by
``scan_en``, so it stays low as the RTL ties it.

BIST starts at the third rising edge of ``clk`` after ``bist_en`` rises, runs ``up(w0);
up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)`` on all nine memories at once with
all-zero and all-one words, and then raises ``bist_done``, with ``bist_fail`` set if any
read missed. Both stay until the third edge after ``bist_en`` falls. The streams are not
ready during BIST, and the memories' contents are lost.

The address runs over the 256 words of the statistics banks, and the 128-word memories take
part only in the lower half, so a run takes about 2,570 cycles. ``bist_fail`` rises together
with ``bist_done``. A ``bist_en`` that is already high when reset ends starts a run, and one
that falls before ``bist_done`` stops the run and releases the memories at the third edge
after it falls.
