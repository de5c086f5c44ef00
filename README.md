# Tradewind-MOS

Tradewind-MOS is the moving-object segmenter of a phone ISP's burst capture. For every 8x8
block of an aligned burst frame it takes the motion estimator's vector and confidence,
predicts the camera's motion from a six-parameter affine model, classes the residual as
strong or weak, grows the foreground, labels it with 8-connectivity in raster order, and
resolves the labels into components with their block count, residual sum and bounding box.
From the background it fits the next affine model. A frame gets up to three passes. The
block is one flat level, `tradewind`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine
SRAM macros.

<img src="runs/p04_place.png" width="280" alt="placement P04: SRAMs in blue, the keep-out hatched, the label table in red">

Placement P04 (run record `runs/p04-timing-rtl.rst`): the residual-row and line
memories west of centre, the keep-out north-east of centre with the label table around it,
the four statistics banks in two columns in the east half.

**The design is not signed off.** It has been placed but not routed, and it misses the
clock by about 0.7 ns at SS, all of it in the labeller's merge loop.

## Targets and results

Figures come from the runs named in the last column. Bench figures are from commit
a10e4b4; layout figures from run P04 (RTL of commit a10e4b4).

| target | requirement | measured | run |
|---|---|---|---|
| core clock at SS | 1.0 GHz, setup uncertainty 30 ps | missed: WNS -718 ps, TNS -593 ns after placement, before repair | P04 |
| hold, also at FF | 10 ps uncertainty | not run (no clock tree yet) | |
| throughput, busy workload | `vector_rate_permille` at least 995 | 999 | bench `workload` |
| standard cells | about 51,000 | missed: 90,076 synthesized | P04 |
| utilization | 54% | 53.3% placed | P04, `scripts/check_floorplan.tcl` |
| outline | west and east edges 1.4 times the others | 175.50 x 245.70 um, 1.400 | P04 |
| keep-out | 15 x 15 um north-east of centre, no cells, M1 to M4 blocked | 15 x 15 um at +1.6, +31.5 um from the centre, 0 cells, M1 to M4 obstructed | P04 |
| signal layers | M1 to M7 | flow top layer M7; not routed | P04 |
| SLVT share | at most 32% of cells | 8.3% placed | P04, `scripts/check_gating.tcl` |
| clock gating | at least 92% of flops behind root, unit and group gates | missed: 89.9% | P04, `scripts/check_gating.tcl` |
| idle power | at most 15% of full load | not measured | |
| preview power | at most 40% of full load | not measured | |
| static IR drop | 2.4% at full-load power (3% at 1.25 times) | not measured | |
| SRAMs enabled in idle | none | not measured | |
| BIST on the final netlist | passes | passes on RTL (bench `bist`); no final netlist yet | |

## Status

Closed:
- Specification, interface and unit documents; the review table with every finding's test.
- Bit-exact reference model with its own tests, and 41 generated bench cases.
- The whole RTL at full size (eight lanes, 64 table entries, 1,024 labels), passing all
  ten bench runs; sign-off `design`, `bench` and `coverage` pass.
- Constraints for `func`, `shift` and `bist`; sign-off's early check (`sdc`,
  `constrained`, `exceptions`, taps) passes on the placed database.
- Flow from synthesis to legal placement, with the floorplan, the power grid to M9 with
  bump sources, scan swap and 16 chains, and the project's floorplan check.

Open:
- Timing. The merge loop of the labeller and the active label table misses by about
  720 ps placed; it is about 28 gate levels at 961 ps in SLVT before wires, and needs a
  new structure. The other units miss by 95 to 290 ps before repair (run P04). Timing
  repair has not been run.
- Size: 90,076 cells against about 51,000 (run S01 lists each unit against the plan).
- Mutants: 23 of 30 caught against 26 in the last draw (`signoff/pending`).
- Clock gating: 89.9% of flops behind three gate levels against 92%; the ring domain
  and the labeller's and stats' every-cycle registers are the gap.
- The four-state reset simulation found `map_last` and `map_record` unknown after reset
  on the P02 netlist; the RTL is fixed (commit a10e4b4) and the check has not been run
  again.
- Clock tree, routing, GDS, the whole sign-off run, power, IR, gate-level BIST and the
  scan shift simulation have not been run.
- The resolve takes 13 to 17 cycles a label in the unit bench, against about three in the
  specification's Throughput table.

RTL freeze has not been declared.

## Using the repository

Tools that the project needs: the machine's `signoff` command (sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with NumPy and pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs the model's tests and checks that the generated cases are current, sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants`, the flow through legal placement with
`scripts/check_floorplan.tcl`, and sign-off's early check on the placed database. It took
29 minutes on this machine, over the 20-minute aim, mostly in global placement. `make place` builds
the layout so far; each stage writes its database under `build/flow/`.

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
