# Tradewind-MOS

Tradewind-MOS is the moving-object segmenter of a phone ISP's burst capture. For every 8x8
block of an aligned burst frame it takes the motion estimator's vector and confidence,
predicts the camera's motion from a six-parameter affine model, classes the residual as
strong or weak, grows the foreground, labels it with 8-connectivity in raster order, and
resolves the labels into components with their block count, residual sum and bounding box.
From the background it fits the next affine model. A frame gets up to three passes. The
block is one flat level, `tradewind`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine
SRAM macros.

The layout picture will stand here once the first placement has been made.

## Targets and results

No figure has been measured yet; the table is filled from the run records in `runs/`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock at SS | 1.0 GHz, setup uncertainty 30 ps, hold 10 ps, hold at FF | not run | |
| throughput, busy workload | `vector_rate_permille` at least 995 | not run | |
| placed standard cells | about 51,000 | not run | |
| utilization | 54% | not run | |
| outline | west and east edges 1.4 times the others | not run | |
| keep-out | 15 x 15 um north-east of centre, no cells, M1 to M4 blocked | not run | |
| signal layers | M1 to M7 | not run | |
| SLVT share | at most 32% of cells | not run | |
| clock gating | at least 92% of flops behind root, unit and group gates | not run | |
| idle power | at most 15% of full load | not run | |
| preview power | at most 40% of full load | not run | |
| static IR drop | 2.4% at full-load power (3% at 1.25 times) | not run | |
| SRAMs enabled in idle | none | not run | |
| BIST on the final netlist | passes | not run | |

## Status

Open: everything from synthesis on. The RTL, the reference model and the bench are being
brought up.

## Using the repository

Tools that the project needs: the machine's `signoff` command (sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs:

    make ci

`make signoff` rebuilds everything from a clean checkout to GDS and runs the whole sign-off.

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC by mode |
| `flow/` | synthesis and layout scripts, one per stage |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, units, review table |
| `runs/` | run table and run records |
