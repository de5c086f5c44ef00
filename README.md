# Tradewind-MOS

Tradewind-MOS is the moving-object segmenter of a phone ISP's burst capture. For every 8x8
block of an aligned burst frame it takes the motion estimator's vector and confidence,
predicts the camera's motion from a six-parameter affine model, classes the residual as
strong or weak, grows the foreground, labels it with 8-connectivity in raster order, and
resolves the labels into components with their block count, residual sum and bounding box.
From the background it fits the next affine model. A frame gets up to three passes. The
block is one flat level, `tradewind`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine
SRAM macros.

<img src="runs/p10_final.png" width="280" alt="run P10a after detailed routing and filler: SRAMs in blue, the keep-out hatched, the label table in red">

Run P10a after detailed routing (run record `runs/p10-spread-placement.rst`): the line and
residual-row memories west of centre, the keep-out north-east of centre inside the label
table's region, the four statistics banks in two columns in the east half. Grey cells
belong to no unit by name, which in the flat netlist means every gate and buffer that is
not a flop.

**The design is not signed off.** Run P10a (the frozen RTL of commit 5c9b29a through the
flow of commit 1d7bd99) is the first to reach a routed database, a final database with
filler, and a GDS. Its detailed route was bounded to two passes to fit the session and
still holds 17,626 violations (63,062 after the first pass). On the flow's own extraction
of that route it misses the clock by 405 ps at SS (TNS -347 ns), with hold at -5 ps. The
whole sign-off run was started on it at the end of the session. Of the checks that ended
before the session did, lock, design, bench, coverage, size, equiv, structure, crossings,
placement, grid, parasitics, macros, power, mutants and gatesim (bist included, on the
final netlist) pass. lvs (722 shorts from the route), electrical (slew, worst on the
unbuffered asynchronous reset net at 3.86 ns), drc (from the route's violations) and ir
(VDD drop 6.51% against 2.4%) and rtl (13,937 registers differ from the RTL, not yet
analysed, while equiv and gatesim pass) fail, and are in `signoff/pending`. The timing
checks, routing and record had not ended. The rest of that run's checks are not recorded.

## Targets and results

Bench figures are from commit 5c9b29a. Layout figures are from run P10a, the RTL of
commit 5c9b29a through the flow of commit 1d7bd99 (run record
`runs/p10-spread-placement.rst`), unless the run column names P08 (`runs/p08-first-route.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock at SS | 1.0 GHz, setup uncertainty 30 ps | missed: WNS -97 ps placed after repair (bar -50 ps); -160 ps after the tree; -330 ps at global route; -405 ps, TNS -347 ns routed (flow's extraction, route with violations) | P10a |
| hold, also at FF | 10 ps uncertainty | missed: -5 ps routed (flow's extraction), after 13,980 hold buffers in the tree stage | P10a |
| throughput, busy workload | `vector_rate_permille` at least 995 | 999 | bench `workload` |
| standard cells | about 51,000 | missed: 97,526 synthesized (sign-off `size` passes its ceiling); about 14,000 hold buffers added in the tree stage | P10a |
| utilization | 54% | 53% placed, 58% after the tree, hold repair and global route | P10a |
| outline | west and east edges 1.4 times the others | die 179.55 x 251.37 um, core 175.23 x 247.05 um, 1.400 | P08 |
| keep-out | 15 x 15 um north-east of centre, no cells, M1 to M4 blocked | at +3.6, +32.2 um from the centre, 0 cells, M1 to M4 obstructed (`scripts/check_floorplan.tcl` in CI) | CI on 5c9b29a |
| signal layers | M1 to M7 | routed on M2 to M7, the tree on M4 to M7 | P10a |
| SLVT share | at most 32% of cells | 12.1% placed | P08, `scripts/check_gating.tcl` |
| clock gating | at least 92% of flops behind root, unit and group gates | 97.96% (15,769 of 16,098) | P08, `scripts/check_gating.tcl` |
| idle power | at most 15% of full load | 3.4% at TT on P08's tree-stage netlist (estimate, placement parasitics; not the routed design) | P08, `scripts/power_ratio.sh` |
| preview power | at most 40% of full load | missed: 45.2% on the same netlist (estimate); the clock tree is 7.3 of its 12.7 mW | P08, `scripts/power_ratio.sh` |
| static IR drop | 2.4% at full-load power (3% at 1.25 times) | missed: VDD 6.51%, VSS 2.70% (sign-off `ir`) | P10a |
| SRAMs enabled in idle | none | none on the RTL (`scripts/sram_idle.sh`, 11 enables low from 5,972 to 7,973 ns) | commit 9c430eb |
| BIST on the final netlist | passes | passes in sign-off `gatesim` on the final netlist | P10a |

## Status

Closed:
- Specification, interface and unit documents; the review table with every finding's
  test or run and what it has shown (rows O1 to B5 and R1 to R12).
- Bit-exact reference model with its own tests, and 46 generated bench cases.
- The whole RTL at full size (eight lanes, 64 table entries, 1,024 labels), passing all
  ten bench runs. Sign-off `design`, `bench`, `coverage` (lines 99.2%, branches 97.8%) and
  `mutants` (26 of 30, control logic 16 of 20) pass on commit 5c9b29a, in CI's fresh clone.
- Constraints for `func`, `shift` and `bist`; sign-off's early check (`sdc`,
  `constrained`, `exceptions`, taps) passes on the placed database in CI.
- Flow through global routing with no overflow: floorplan, grid to M9 with bump sources,
  scan swap and 16 chains, placement and repair, a clock tree through three gate levels
  with its latency and skew reported by level, repair at SS and FF, global route.
- The project's own checks on P10a's routed database (the final one adds only filler and
  decaps): clock gating 97.96% and SLVT 16.3% pass; the four-state reset simulation passes
  (no control output unknown); the scan shift passes on all 16 chains (longest 1,040
  flops). The floorplan check fails on utilization (57.8% of the core against 54%, listed
  in `signoff/pending`) and on its own scan-chain trace, which follows only buffers and
  stops at the cells that hold repair put on chains 4 and 13. The shift simulation shows
  those chains work, so the trace is a weakness of the check, not yet mended.
- Timing. Placed timing misses the -50 ps bar by 19 ps, in the table, the labeller and
  stats. The clock tree costs far more: the tree builder gives each gated clock net one
  tree for its clock gates and another for its registers and balances them only by
  estimate, and every group gate is an ICGx1 that the flow keeps out of repair, so
  registers spread over 149 ps after the tree and 265 ps on global-route parasitics.
  At global route the legalisation and incremental route after the electrical repair then cost 230 ps, mostly in the table, of which the setup repair won back 80 (run record P08). Group gates at
  ICGx3, in the tree stage from commit 90046c2, gave -140 ps after the tree's repair
  against -187 on the same placement (P08e); no run has gone further with them.
- Detailed routing (P08's stopped in its second pass, after 62 minutes at twelve threads
  and 43 GB), the timing ECO stage (`make eco`, written and not yet run), finish,
  the GDS and the whole sign-off run in `func`, `shift` and `bist`; with them DRC, LVS,
  IR drop, power, equivalence, crossings and gate-level simulation of the final netlist.
- Preview power: 45.2% of full load against 40% on P08's tree-stage netlist (estimate),
  up from 37.7% before the tree. Power has not been measured on a routed design.
- The hot spot: the hottest window lies 61.8 um from the keep-out on the same netlist,
  over the west input registers and their tree (`signoff/pending`).
- Size: 97,448 cells synthesized against about 51,000.
- Throughput of merge-dense rows and of the resolve (review rows R7 and R8).
- Four mutants survive the draw (26 of 30 caught, the bar). A labeller candidate compare
  that we argue needs a table drop, which clears the merge pair, and the banks' write_ok
  compare, which no resolve write reaches with an access in flight, are argued only.
  `mdl_seen` stuck low in the pass sequencer changes nothing at the ports: with the R12 fix
  a model done pulse can set it only on the edge that ends the pass, because the statistics
  done pulse of the same pass has always been taken by then. A scratch proof of that
  invariant (the sequencer and the model output with free neighbours, SymbiYosys at depth
  24) held, and failed on the code before the fix. It is not in the repository. A bank chip
  enable stuck high only adds SRAM reads while idle. The bench cannot see it, but the
  project's idle check fails on it (1 of 11 enables active in the idle window) and passes on
  the RTL.
- CI takes 43 minutes against an aim of 20.

## RTL freeze

RTL freeze is declared at commit 5c9b29a. Its synthesis gives 97,526 cells, 13,310 um2 of
standard cells and 7,086 um2 of SRAM macros. With the growth for scan and repair that the
specification's Floorplan section allows, 54% utilization gives a core of
175.23 x 247.05 um and a die of 179.55 x 251.37 um, the outline of run P08. From here an
RTL change needs a reason from a report, a review or a failing test. The P08 layout holds
the RTL of commit 26b6ca9, which differs from the frozen RTL only in the pass
sequencer's fix of review row R12.

## Using the repository

Tools that the project needs: the machine's `signoff` command (sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy
and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs the model's tests and checks that the generated cases are current, sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants`, the flow through legal placement with
`scripts/check_floorplan.tcl`, and sign-off's early check on the placed database. It took
43 minutes in a fresh clone with an empty HOME on commit 5c9b29a, over the 20-minute aim,
mostly in global placement (27 minutes) and mutants (6 minutes).

`make gds` builds the layout: synthesis, floorplan, grid, scan swap, global and
detailed placement, clock tree, global route, detailed route, finish and the GDS, each
stage with its database under `build/flow/`. `make eco` runs the timing ECO on the routed
database; it has not been run yet and is not in the chain. A stage runs again when the
content of its scripts or sources changes. The whole sign-off run is

    signoff run signoff/tradewind.toml -j 8

and the project's own checks are make targets: `check-floorplan`, `check-gating`,
`reset-xsim`, `scan-shift`, `sram-idle`, `power-ratio` and `hot-spot`, each with
`CHECK_DB=build/flow/final.odb` for the final database.

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/unit/` | unit benches |
| `constraints/` | SDC by mode |
| `flow/` | synthesis and layout scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, units, review table |
| `runs/` | run table and run records |
