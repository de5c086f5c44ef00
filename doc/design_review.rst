Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and later cases were found by reading the plan again. Each row gives the failing
case, its severity, the fix that the design carries, and the test or run that covers it.
The last column says what that test or run has shown so far. Bench results are from the ten
runs at commit 5c9b29a, layout results from runs P08, P10a and P12 in the run records, and
sign-off results from the whole sign-off run on P10a's final database (run record P10,
``runs/signoff.csv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - O1
     - Every closure and merge is a read-modify-write of a single-port bank; an object
       with holes puts four accesses a group on one bank, and a picket fence needs eight
       accesses against four.
     - high
     - Write-combining cache ahead of the banks and a bank schedule; the fence runs at
       about half rate, stated in the specification's Throughput table.
     - bench ``workload`` (vector_rate_permille at least 995); ``stalls`` cases
       ``fence`` (prints its own rate) and ``holes``
     - workload 999 per mille; fence, holes and rail print their own rates
   * - O2
     - A rail of 72 pickets makes 71 merges in 18 groups; dropped table entries let a
       stale label overwrite a stored link, so one object becomes two.
     - medium
     - Every merge finds both roots before linking; overflow costs stall cycles only.
     - bench ``stalls`` case ``rail``, checked component by component against the
       reference model; model test of overflow against no overflow
     - rail passes, alt_overflow set and components equal to the model's
   * - O3
     - Labels run out after 0.13% of a 50 MP pass; a later run with label 1,023 joins a
       car and every later isolated block is folded into its record.
     - medium
     - 1,023 is a sink that is never merged, kept or recorded, with a flag and a block
       count; noise blocks get no label when ``min_size`` is 2 or more.
     - bench ``errors`` cases ``exhaust`` and ``noise``
     - exhaust (1,022 labels, 304 sink blocks) and noise pass
   * - O4
     - Residual rows could not carry "no vector": 0 maps as background and 255 collides
       with a saturated strong block.
     - medium
     - Residuals saturate at 254 and 255 marks no vector.
     - bench ``errors`` case ``saturate``; model test of 254 against 255
     - saturate passes; model test passes
   * - O5
     - Later passes fitted blocks without a vector, pulling a +40 pan toward 36.
     - medium
     - The ``conf_min`` test, and confidence nonzero, apply in every pass.
     - bench ``passes`` (10% confidence-0 sky), models checked against the reference
     - passes: all three models equal the model's
   * - L1
     - A toggle handshake repeated a command after a core reset, and a ring reset
       produced a command with reset configuration.
     - high
     - Four-phase level handshake reset to idle on both sides; the core acts only on a
       request seen low since its reset; configuration registers have no reset.
     - bench ``resets``: each reset alone at every ring cycle of a command, both together,
       at the minimum length
     - resets passes
   * - L2
     - The synchronous reset missed gated flops and the handshake outputs; with
       ``bist_en`` and no traffic the memories got no clock.
     - high
     - Reset and ``bist_en`` are in every gate's enable, test enables come from
       ``test_mode``, handshake outputs are cleared by the asserting reset.
     - four-state reset simulation of the final netlist; bench ``resets`` (reset in
       mid-traffic) and ``bist`` (from idle)
     - resets and bist pass; the four-state simulation passes on P08's tree-stage
       netlist (no control output unknown in 200 cycles after reset)
   * - L3
     - A 1,024 x 1,024 all-strong frame makes 1,048,576 blocks, which wraps a 20-bit
       count to 0.
     - medium
     - Count is 21 bits in the bank word and the record.
     - model test of the full frame; bench ``errors`` case ``bigcount``
     - model test of 1,048,576 blocks passes; bigcount (49,152 blocks) passes
   * - L4
     - In a frame one group wide, the read of row 1 meets row 0's write at the same edge.
     - medium
     - The line memory forwards a same-address write to the read.
     - bench ``errors`` cases ``narrow1`` to ``narrow24``
     - narrow1 to narrow24 pass
   * - L5
     - A wrong readback map puts eight labels in a group, and four lanes get no kept flag.
     - medium
     - A group with more than four label runs takes one more cycle; a wrong pass field
       sets a flag.
     - bench ``errors`` case ``rbbad``
     - rbbad passes, rb_mismatch set
   * - B1
     - Valid capture flops beside the root gate are port registers 260 ps early, outside
       the port-skew window.
     - high
     - Always-on valid flops in the west strip on a balanced leaf; 0.49 ns to the gate.
     - sign-off ``clocks`` port skew and ``slack`` in ``func``; placed timing of the root
       gate enable
     - P08: the root gate's enable path meets with 107 ps to spare after the tree and
       104 ps at global route. Whole sign-off run on P10a: ``clocks`` fails port skew,
       78 ps against 50 at SS, on ``u_pass_ctrl.vec_valid_seen`` (2 of 979 port
       registers), so the valid flops are not yet on a balanced leaf. P13's tree puts
       them 103 ps after the core's mean (run record P12)
   * - B2
     - The merge loop takes 1,320 ps in RVT, and chained merges add 190 ps.
     - high
     - Both winners enter the label choice as masked candidates; window registers in the
       table's region; SLVT on the loop.
     - placed timing of the loop's endpoints in every trial; bench ``stalls`` case
       ``chain``
     - P12h places the loop at -47.7 ps after repair (table; labeller -43.9 ps), inside
       the -50 ps bar, with global placement's buffers left to placement and six repair
       calls (run record P12); bench ``chain`` passes. Open after placement: P12b, placed
       at -134 ps, read -257 ps after the tree and -672 ps at global route
   * - B3
     - Three gate levels made a 300 ps insertion delay unreachable.
     - medium
     - Budget of 500 ps; labeller and table share one unit gate.
     - clock tree report of the first routed run, latency and skew by gate level
     - P08 tree at SS: root gate clock pin 143 ps, unit gates 233 to 433 ps, group
       gates 379 to 518 ps, registers 510 to 659 ps (mean 553, skew 149), over the
       500 ps budget by 53 ps; with ICGx3 group gates (P08e) mean 542 ps, skew 131 ps;
       the tables are in ``runs/p08-first-route.rst``. P10a routed (flow extraction):
       mean 580 ps, skew 141 ps, still over the budget (run record P10). P11c after the
       tree's repair: mean 568 ps, skew 162 ps (run record P11)
   * - B4
     - The cell budget left out buffers, and odd lane counts broke the row memories.
     - medium
     - Buffers counted; ``LANES`` is 8 or 4.
     - first synthesis cell count in the run records, with the lane choice
     - eight lanes kept, recorded with the first synthesis
   * - B5
     - The limits' size and throughput bars let 153,000 cells and a bubble a row pass.
     - high
     - Throughput goal 995; the placed count against 51,000 is recorded at each synthesis.
     - sign-off ``goals``; cell count in each synthesis record
     - open: 97,517 cells synthesized for P10a against about 51,000. Sign-off ``goals``
       passes in the whole run on P10a: ``vector_rate_permille`` 999 against 995

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A U-shaped object's right arm leaves the map with label 7 before it is merged into
       3, and only root 3 gets a record, so the user cannot place the arm.
     - high
     - A record for every label used, with its root and kept flag; only roots carry
       statistics.
     - model test of the U shape; bench cases check every record
     - every record checked in every case
   * - R2
     - A core reset during a ring command leaves the request high against a core that
       waits to see it low, and the crossing blocks.
     - high
     - The core acknowledges, without executing, a request found high after its reset,
       and STATUS shows it aborted.
     - bench ``resets``: core reset at every ring cycle of a command
     - resets passes (core reset in each ring cycle of a command)
   * - R3
     - Blocks with label 1,023 count as dropped in pass 2 and pull the fit toward a car.
     - medium
     - Readback label 1,023 counts as foreground in the fit.
     - bench ``errors`` case ``exhaust`` (pass 2 model checked)
     - exhaust pass 2 model equals the model's
   * - R4
     - The root gate closes with ``vec_ready`` high, and a group accepted at that edge is
       lost.
     - high
     - The root gate stays open while either ready is high.
     - bench ``preview`` and ``stalls`` (source gaps, and ``small`` and ``chain`` offered in
       bursts after pauses of 64 cycles); sign-off ``equiv`` and ``gatesim``
     - preview and stalls pass; the pause cases pass in sign-off ``bench`` from the commit
       that adds them
   * - R5
     - With no kept component no transfer is left to carry ``map_last``.
     - medium
     - Every pass ends with one trailer that carries ``map_last``.
     - bench assertion of exactly one ``map_last`` a pass; ``noise`` case keeps nothing
     - noise passes with its single trailer
   * - R6
     - With four lanes, a record no longer fits the 96-bit map port and the links shrink
       below the engines' widths.
     - medium
     - The links keep 256, 384 and 192 bits for either lane count.
     - the lane choice in the first synthesis record
     - links stay full width at eight lanes

Review of the later changes
---------------------------

The ring-domain gating, the pass sequencer's unit gate and the timing changes to the table,
stats, solver and kept were reviewed on paper against the requirements and the plan. The
review also worked cases that did not fail, among them a ring wake from idle, back-to-back
packets, a ring reset of four edges and each step of the command handshake.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R7
     - One stats walker links one merge at a time in four cycles, five while the banks
       clear. A row of 32 groups with two merges each (two-block bars every fourth
       column, then a full rail) takes about 315 cycles, so the Throughput table's one
       group a cycle does not hold for merge-dense rows.
     - medium
     - Open. Keeping a walk in flight per bank, and starting the clear check at the
       walk's load, would lift the rate.
     - bench ``stalls`` prints ``rail_rate_permille``, which has no limit yet
     - rail 338 permille, workload 999
   * - R8
     - The resolve takes about 11 cycles for a root and 19 for a merged label, so 1,022
       labels take about 15,300 cycles against about 3,100 in the specification.
     - medium
     - Open. A pipelined sweep, one read a cycle across the four banks with forwarding
       of folds in flight, would reach three to four cycles a label.
     - stats unit bench (resolve cycles a label)
     - 12.7 to 20.5 cycles a label
   * - R9
     - The one-cycle merge loop of the labeller and the table misses the clock: the unit
       read -45 ps with ideal wires after the first changes, and placement costs several
       hundred picoseconds more on it.
     - high
     - The label choice is being restructured; see the run records for the placed loop.
     - unit timing of the labeller, placed timing of the loop's endpoints
     - placed: P12h -47.7 ps after repair, within the -50 ps bar (run record P12). Open
       after the tree and at global route: P12b -257 and -672 ps (run record P12)
   * - R10
     - The solve takes a data-dependent 2,800 to 6,000 cycles, and the bound is stated
       nowhere.
     - low
     - The specification states the bound.
     - bench ``passes``; the solver's own test systems
     - up to about 4,100 cycles seen
   * - R11
     - A ring master that raises ``ring_in_valid`` only after it sees ``ring_in_ready``
       hangs, because the gated node raises ready only after a valid.
     - low
     - The interface states that a source never waits for ready before it raises valid.
     - the interface document
     - stated
   * - R12
     - A model result that BIST left offered, accepted on the edge that starts the next
       pass, counted as that pass's result. The pass then ended without its own result,
       and the command after it started while that result was held. The case was found
       while looking for a test for a surviving mutant of ``mdl_seen``.
     - medium
     - A pass starts only with ``map_valid`` and ``mdl_valid`` low, so a result left on
       offer is accepted before the next pass starts and its done pulse never reaches
       it. The pass ends once its own trailer and result have been accepted at the ports.
     - bench ``bist``: the held result is accepted at offsets of five cycles to none
       before the next pass's first ready edge, and the pass waits for it; bench
       ``abandon``, items 4A and 4B; ``make formal``: ``own_outputs_end_pass`` for
       ``pass_ctrl``, ``mdl_out`` and ``map_out`` with free neighbours
     - passes on the RTL of commit 99b2bea (all eleven bench runs); the sweep and items
       4A and 4B fail on the RTL before it. The property is proved (unbounded) and fails
       at step 35 on a copy whose start ignores ``mdl_valid`` (run record F02). Run R11
       lays out this RTL, and its whole sign-off run passes ``bench`` and ``gatesim`` on
       its final netlist (commit bf65eec)

Review of the verification
--------------------------

The bench and the survivors of the mutant draw were read against the specification. The
gaps found were in the tests, and the design needed no change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - V1
     - "No memory is enabled while the block is idle" was checked only by the idle
       script, so a statistics bank's chip enable held high (a surviving mutant) passed
       every bench run.
     - low
     - None in the design. The bench sees only the ports, as sign-off requires, so the
       idle script stays the check, and its bad input is kept as a script.
     - ``make sram-idle``; ``tests/bad_inputs/bank_enable_stuck.sh`` (bank 3's enable
       held high)
     - passes on the RTL (11 enables low from 5,972 to 7,973 ns), fails on the bad
       input (1 of 11 enables active)
   * - V2
     - Three paths of the labeller had no bench case: a group with four merges whose
       extra cycle issues two, a merge pair with equal winners beside a segment with its
       own label, and merge-pair winners that meet in the next group only as selections.
       Mutants on each of them survived.
     - medium
     - Bench cases ``wide_merges``, ``shared_winner`` and ``arch_winners`` in the
       ``labels`` run.
     - bench ``labels``; sign-off ``mutants``
     - the three cases pass and catch those mutants
   * - V3
     - No case had a table drop between the window reads of two neighbouring groups
       while the first group's last merge pair was still to be added, so that the next
       group reads raw at P[0] the label that its W holds translated.
     - low
     - Bench case ``pair_drop`` in the ``labels`` run: the first pair of a group with
       three merges, added in its extra cycle, drops the entry, as the first or the
       second drop of the pair.
     - bench ``labels``; sign-off ``mutants``
     - the case passes. The compare ``reference_less[6][3]`` still survives, for the
       reason given in the README's open items

Review of the layout
--------------------

The layout runs up to P13 were read against the requirements' targets. Each row names
the run that shows the fix and what it has shown.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - L1
     - Placement closed against wires that global route did not confirm: P13 placed at
       -31.6 ps and read -715 ps at global route before repair, with 1,562,970 um of
       wire against a placed HPWL of 967,005 um.
     - high
     - The floorplan of P15 (a table fence of 52.8 x 121.5 um in place of
       42.8 x 149.9 um, the bank columns back to back, a larger core). Trial, not yet
       in the flow: global route with ``-resistance_aware -critical_nets_percentage
       10``.
     - ``make correlation`` (runs C1, C2); P15's global route
     - P15: -297 ps before repair, 1,315,925 um. C2: the placed worst paths read as on
       placement parasitics. P16, P15's tree database with the critical nets first:
       -111.6 ps before repair, -159.8 ps after. R2: -132.9 ps at global route after
       repair; R3 found its failing paths dominated by the tree (about 107 ps a path)
       and by synthesis buffer chains on high-fanout registers, and its broadcast
       trees ended at -167.2 ps, on a labeller path with 1,010.6 ps of data. R4, the
       stall selecting the prepared window at the end (merged since): -117.5 ps
       after the tree's setup repair against R2's -132.1 ps. R5, R4 with broadcast
       trees that keep synthesis's own loads on the driver's net: -104.3 ps after the
       tree, -116.5 ps at global route after repair (TNS -53.6 ns against R2's
       -88.9 ns), worst on the merge loop with 105 ps of skew against it; R5C, with
       setup repaired again on the rerouted nets: -111.6 ps and -47.1 ns. R8 and R9,
       the table's drops from the count's bits, the loser counts, the port ready and the
       segment sums rewritten for depth (merged since): -79.2 and -85.2 ps at global
       route after repair (TNS -40.5 and -36.5 ns), ``mg_valid`` no longer among the worst
       starts. R10, R9 with the tree's ungated branches trimmed: -63.6 ps and
       -23.6 ns. Not closed (run records P14, P16, R3, R4, R5, R8)
   * - L2
     - Global route needed 13 to 19 rounds of rip-up in every run, and detailed
       routing then began at 63,000 to 67,000 violations.
     - high
     - P15's floorplan: the table fence squarer and beside a lane of rows to the banks,
       the idle channel between the bank columns given to the table's zone.
     - P15's global and detailed route; ``scripts/congestion_map.py``
     - P15: 13 rounds (P13 19); after five rounds the overflow lay in and beside the
       table's fence, and the router's last violations in its densest bins (19 to 21
       pins per um2, ``make density``). P17, a larger fence: the peak stays. P18, one
       site of padding in global placement: 19.2 at most, 3 bins over 19 against 21,
       placed only. R1 to R3: global route without overflow (R3 in five rounds); R2's
       detailed route: 49,433 violations after its first pass, 30,221 at 60% of its
       second, stopped for memory. Not closed (run records P17 and P18, R3)
   * - L3
     - The clock tree's mean insertion (577 ps in P13) exceeded review finding B3's
       500 ps, with 165 ps of skew and the free-clock port registers 103 ps after the
       mean.
     - high
     - Shorter wires of P15's floorplan. Then the tree's own repairs after the
       builder: clock nets over 60 ps of slew at SS sized up or split, launch and
       capture registers moved along their own branch for setup, and port registers
       or their gates moved toward the mean (``flow/clock_slew.tcl``,
       ``flow/useful_skew.tcl``). Delay buffers out of each unit gate's ungated
       branch until its registers meet the gated ones' mean (``flow/branch_trim.tcl``).
     - the tree report of each run (``report_tree_levels``, ``report_clock_pin_slew``)
     - P15: 536.6 ps mean, 130.2 ps skew, free clock 70.6 ps after the mean. R1 at
       global route: 551.0 ps mean, the free clock 42 ps after it, 8 register clock
       pins over 60 ps at SS (124 after the builder), port registers up to 79.9 ps
       from the mean after the moves. R2: every port register within 49.4 ps of the
       mean. R3 read what the tree costs R2's failing paths: about 107 ps each, half of it
       the registers' spread and half the 5% on-chip variation on the tree's unshared
       part. R4 to R6: group clock gates take the edge about 200 ps before the
       registers that launch their enables, a gate of 32 registers or fewer as much
       as one of 661, so cloning gates by location (R6) did not help; R5's port
       registers lie within 57.4 ps of the mean. On R5's tree a gate takes the edge
       78 to 120 ps before its own registers' mean, with 2.4 to 3.3 levels of buffers
       below it; leaving the small gates out of the builder (R7) left the branches
       unbalanced (228 ps of spread behind the group gates, hold -271.5 ps) and was
       not adopted. On R9 each unit gate's ungated registers came 25 to 41 ps after its
       gated ones in four units. R10, with the branch trim: -63.6 ps at global route
       after repair against R9's -85.2 ps (TNS -23.6 against -36.5 ns), port registers
       within 66.2 ps of the mean, for 3,148 hold delay cells against 1,700. Not closed
       (run records R1, R3, R5, R8)
   * - L4
     - VDD's static drop was 6.07% with the feed points under each pad, in rows beyond
       the M5 straps' ends beside the macros.
     - high
     - Rows two halos from a macro (commit c2f5a64), measured on P15's routed database.
       Then an M7 strap over the line memories' middle and their M5 straps at half the
       pitch (run IR1).
     - sign-off ``ir``
     - P15: VDD 2.567% (18 mV beside the upper line memory), VSS 1.43%. IR1, the new
       grid rebuilt on a copy of P15: VDD 2.028%, VSS 1.214%. No routed run has the
       new grid yet
   * - L5
     - Preview power was 46.5% of full load against 40%.
     - medium
     - Unit and group gates that stop where a unit or register group has no work, and
       data paths that hold between groups (run record A02).
     - ``make power-ratio``, ``make power-breakdown``; the A02 estimate until a layout
     - P15: 46.6%; the tree from the root gate to the group gates costs 5.07 mW in
       preview against 5.10 mW at full load. Run A02's four RTL changes (least-squares
       zero load, the kept flags' own unit gate, ``reference`` behind its group gate, the
       kept lookup select): 42.4% estimated from P15's routed figures, function sign-off
       passes. The stats wake would give 38.5%, but its wake stuck high survives and the
       mutant check falls to 25 of 30, so it is held as a patch. R2, the first layout
       with the four changes: 41.1% on its global-route database with placement
       parasitics (an estimate; run record R3). Not reviewed. Not closed
   * - L6
     - The hottest window at full load lay over the west input registers, packed into a
       third of the west edge, 67.8 um from the keep-out.
     - medium
     - West pins spread seven tracks apart (P15), so the input registers spread along
       the edge.
     - ``make hot-spot``
     - P15: the hottest window still lies over the west input registers, 88.3 um from
       the keep-out. The check's map shows why the table cannot be the hot spot: its
       fence averages 0.79 uW/um2 (0.18 mW a window, 0.46 mW at most), while the
       specification's SRAM figures alone give 1.4 to 2.9 uW/um2 (0.32 to 0.64 mW a
       window) and the lanes reach 0.97 mW. Not closed; the planned location of the
       keep-out rests on a power density that the design does not have. R2's
       global-route database: 86.8 um (run record R3)
   * - L7
     - The flow's hold repair in shift found nothing on P15, where sign-off failed
       -84 ps from ``scan_in[0]``.
     - high
     - With ``test_mode`` held at 1, OpenSTA passed no clock through the clock gates,
       so every gated register was untimed in the flow's shift mode. The repair now
       leaves the test enable free, and takes the scan inputs 80 ps early because
       with both corners loaded the port reference sits 75 ps later at SS than
       sign-off's (``flow/shift_hold.tcl``).
       Under the shift SDC the repair's buffers cost functional setup that it could not
       see (run P19: 377 buffers, -123.8 to -205.9 ps after the tree), so it now runs
       under the functional SDC with ``scan_en``, ``test_mode`` and the scan inputs
       free.
     - P15's final database timed in OpenROAD with the new constraints; runs P19, T3
       and E3; the tree stage of every run
     - The path reads -89.3 ps at SS (unconstrained before). T3: 17 shift endpoints
       repaired at no setup cost. E3, the ECO stage on P16's routed database: shift
       hold -91.9 to +5.0 ps. No routed layout with the repair has been read by
       sign-off yet
   * - L8
     - The tree stage's first hold repair did not end on R4: past 2,000 iterations
       its worst endpoint stayed at -34.4 ps on a scan input with 898 ps of setup
       slack while it added buffers elsewhere.
     - high
     - Each hold repair is bounded at 1.5% of the cells in buffers (R2's took 1.2%),
       and the endpoints it leaves get a delay cell of their own in front of the pin
       wherever setup keeps 100 ps (``flow/hold_mend.tcl``, commit 543f698).
     - R4 resumed at its checkpoint after the setup repair; the tree stage of R5
     - R4: 1,700 buffers, then 755 delay cells, functional hold -1.0 ps and shift
       hold +15.0 ps. R5: 1,684 buffers and 771 cells, hold +3.7 ps at the stage's
       end and +5.3 ps at global route. Why the tool does not buffer that pin was not
       found, and about 800 of each run's buffers go in after it stops gaining: an
       open cost (run record R5)
   * - L9
     - R11's ECO router stopped on DRT-1231 at ``u_kept.new_flag[929]/SI``, a pin whose
       net the ECO had not touched and that lay 5 um and more from every cell that it
       changed. The route's report names that net and the flop's D net in M2 spacing and
       end-of-line violations at the pin: the router keeps the wires that it reads in.
     - high
     - The ECO stage routes again every net that the route's violation report names,
       with the touched nets, and stops when the report is missing or names a net that
       the database lacks (commit 700fd73).
     - run R12's ECO on its routed database (44,605 violations after one pass); two bad
       reports
     - R12's ECO router passed its pin access and its pass without DRT-1231, with
       13,790 nets to route, 12,710 of them from the report. That one pass left 61,299
       router violations against the route's 44,605, and sign-off ``lvs`` 2,444 shorts
       (R11 1,438): nets routed again among kept wires need passes of their own
   * - L10
     - Sign-off read R11's port registers up to 95.5 ps before the clock's mean at SS,
       where the tree stage had read 56.1 ps. Sign-off takes each register's latency
       midway between early and late; the tree stage's balance compared the late
       arrival with that mean, 27 to 45 ps after the midway point on R11. The stream
       input's registers on the west edge hang on leaf nets close to the root, and no
       other tap reaches the mean from there.
     - high
     - The ECO stage reads the latencies as sign-off does and moves each leaf net's
       early port registers behind a buffer of their own, level by level, while any lies
       more than 30 ps before the mean, with a slew guard (``flow/port_delay.tcl``,
       commits 3766bea and e4fe7cd). The tree stage's balance still reads the late
       arrival.
     - run R12's ECO and its whole sign-off run
     - sign-off port skew on R12: 53.9 ps at SS with 1 of 980 port registers over 50
       (R11 95.5 ps, 258), passing at TT and FF. The buffers cost 66 register clock pins
       over the 60 ps slew limit at TT (worst 111 ps at ``vec_port[216]``, the register
       still over), where R11 passed and where the guard had read at most 45 ps at SS
       with no wires on the new nets, and hold at the stream input (-48.4 ps at SS)
