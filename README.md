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

**The design is not signed off.** The whole sign-off run has been made once, on run P10a
(the frozen RTL of commit 5c9b29a through the flow of commit 1d7bd99): `signoff run
signoff/tradewind.toml --record -j 8` at commit 78e113b, in `func`, `shift` and `bist` at
SS, TT and FF, on P10a's final database and GDS, whose detailed route was bounded to two
passes and still holds 17,626 violations. Its verdict: `SIGNOFF FAIL tradewind (not signed
off): 21 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks, electrical`. Its
figures are in `runs/signoff.csv` (written by that run's `--record`), its report lines in
run record P10, and each miss in `signoff/pending` with its figure. Setup misses by 405 ps
at SS.

Run P11 (the same RTL through the flow of commits 1f2aae4 to 9bb1859, run record
`runs/p11-keepout-and-scan-order.rst`) answers that run: a tie cell for each load, a buffer
at each scan output, rows cut at the keep-out and two halos from the macros, the
keep-out at the table zone's east side, hold repair with the kit's delay cells, and scan
chains grouped by clock gate within windows of 24 flops. It placed at -288 ps.

Run P12 (run record `runs/p12-placement-buffers.rst`) found why: timing-driven global
placement kept its repair's buffers, which the placer held outside the label table's
exclusive fence. With that repair kept virtual, a target density of 0.60 and setup
repair repeated until it stops gaining, run P13, the committed flow of commit 2f04ec3
from synthesis in an empty build folder, **places at -31.6 ps at SS** (TNS -4.1 ns),
within the placement bar of 5% of the period (-50 ps). P12b, placed at -134 ps with one repair call, lost
124 ps in the tree stage (with 2,376 hold buffers against P10a's 13,980) and 414 ps
more at global route, where `repair_design` made the merge loop 280 ps worse; its
detailed route was stopped in its second pass with 67,230 violations after the first.
P13's tree stage reads -158 ps after its repair, with hold at +6.3 ps and 4,335 hold
buffers, and its global route -715 ps before repair (stopped during the repair). No run
after P10a has been routed to the end.

## Targets and results

Bench figures are from commit 5c9b29a (the RTL change of commit 9b0a95a passed the same
bench, coverage and mutants). Sign-off figures are from the whole run on P10a at
commit 78e113b (run record `runs/p10-spread-placement.rst`, `runs/signoff.csv`); other
layout figures from run P10a (the RTL of commit 5c9b29a through the flow of commit 1d7bd99),
or from the run that the last column names. P13 is commit 2f04ec3 through placement.

| target | requirement | measured | run |
|---|---|---|---|
| core clock at SS | 1.0 GHz, setup uncertainty 30 ps | placed -31.6 ps after repair (the placement bar of 5% of the period, -50 ps); missed after the tree and routing: -158 ps after the tree (P13), -672 ps at global route (P12b), sign-off `slack` -405 ps at SS on P10a's route (3,351 endpoints, TNS -338 ns) | P13, P12b, P10a |
| hold, also at FF | 10 ps uncertainty | missed: sign-off `slack` -58 ps in shift at SS (10 endpoints from `scan_in[0]`), -21 ps in func at FF (4 endpoints from `rdb_valid`) | P10a |
| throughput, busy workload | `vector_rate_permille` at least 995 | 999 (sign-off `goals` passes) | bench `workload` |
| standard cells | about 51,000 | missed: 97,517 synthesized for P10a, 97,389 for P13 (sign-off `size` passes its ceiling); hold buffers in the tree stage 13,980 (P10a), 5,878 (P11c), 2,376 (P12b) | P10a, P13, P12b |
| utilization | 54% | missed: 57.8% routed (53% placed) | P10a |
| outline | west and east edges 1.4 times the others | die 179.55 x 251.37 um, core 175.23 x 247.05 um, 1.400 | P10a |
| keep-out | 15 x 15 um north-east of centre, no cells, M1 to M4 blocked | at +3.6, +32.2 um from the centre (P10a); +8.1, +32.2 um (P11c); 0 cells, M1 to M4 obstructed (`scripts/check_floorplan.tcl`) | P10a, P11c |
| signal layers | M1 to M7 | routed on M2 to M7, the tree on M4 to M7 | P10a |
| SLVT share | at most 32% of cells | 16.3% routed | P10a, `scripts/check_gating.tcl` |
| clock gating | at least 92% of flops behind root, unit and group gates | 97.96% (15,769 of 16,098) | P10a, `scripts/check_gating.tcl` |
| idle power | at most 15% of full load | 3.4% at TT, extracted parasitics | P10a, `scripts/power_ratio.sh` |
| preview power | at most 40% of full load | missed: 46.5% (14.10 mW against 30.30 mW) | P10a, `scripts/power_ratio.sh` |
| hot spot at the keep-out | hottest 15 x 15 um window at the keep-out | missed: 67.8 um away, over the west input registers | P10a, `scripts/hot_spot.sh` |
| static IR drop | 2.4% at full-load power (3% at 1.25 times) | missed: VDD 6.51%, VSS 2.70% (sign-off `ir`); with feed points every 2 um under each pad (commit 89d4dce), VDD 6.07%, VSS 1.46% (`signoff --only ir`) | P10a |
| SRAMs enabled in idle | none | none (`scripts/sram_idle.sh`, 11 enables low from 5,972 to 7,973 ns) | P10a |
| BIST on the final netlist | passes | passes in sign-off `gatesim` on the final netlist | P10a |
| DRC, LVS | clean | missed: `drc` 12 of 15 deck items, `lvs` 722 shorts, `routing` 17,626 router violations | P10a |

## Status

Closed:
- Specification, interface and unit documents; the review table with every finding's
  test or run and what it has shown (rows O1 to B5 and R1 to R12).
- Bit-exact reference model with its own tests, and 49 generated bench cases.
- The whole RTL at full size (eight lanes, 64 table entries, 1,024 labels), passing all
  ten bench runs. Sign-off `design`, `bench`, `coverage` (lines 99.2%, branches 97.8%) and
  `mutants` (26 of 30, control logic 16 of 20) pass on commit 5c9b29a, in CI's fresh clone,
  and again in the whole run on P10a.
- Placed timing within 5% of the period: run P13 (commit 2f04ec3, from synthesis) places
  at -31.6 ps at SS after repair, with scan flops, clock gates, 5% OCV and 30 ps
  uncertainty, against the bar of -50 ps. The merge loop is its worst path, and the root
  gate's enable has 724 ps to spare (run record P12).
- Constraints for `func`, `shift` and `bist`; sign-off's early check (`sdc`,
  `constrained`, `exceptions`, taps) passes on the placed database in CI, and `sdc`,
  `constrained` and `exceptions` pass in the whole run.
- The flow to GDS, each stage a make target with its database: synthesis, floorplan, grid
  to M9 with bump sources, scan swap and 16 chains, placement, a clock tree through three
  gate levels, repair at SS and FF, global and detailed route, filler, final database, DEF,
  netlist, parasitics and the GDS. The bump feed points for sign-off come from their own
  stage (`make sources`).
- The whole sign-off run in every mode on a routed, full-size GDS (P10a), with every miss
  in `signoff/pending`. In it, equivalence with the synthesised netlist, crossings,
  structure, gate-level simulation (bist included) on the final netlist, power, the grid's
  connectivity, placement, macros, parasitics, corners and the throughput goal pass.
- The project's own checks on P10a's routed database (the final one adds only filler and
  decaps): clock gating 97.96% and SLVT 16.3% pass; the four-state reset simulation passes
  (no control output unknown); the scan shift passes on all 16 chains (longest 1,040
  flops); no SRAM is enabled in the idle window; idle power is 3.4% of full load at TT with
  the extracted parasitics. The floorplan check passes all but utilization. Each was seen
  to fail on a bad input: the floorplan check's chain trace with one scan input opened
  (15,177 of 16,081 flops traced), the scan shift on a netlist with one broken scan input
  (15 of 16 chains), the gating check with 2,000 gated flops moved onto the free clock
  (85.62%), the reset simulation with `map_valid`'s flop unreset and fed back on itself
  (unknown in 200 of 200 cycles), the idle check on the bank-enable mutant, and the
  power-ratio and hot-spot checks on the design itself. A weakness of the reset simulation:
  with the reset only taken off that flop, it passed, since the flop's input is known
  during the reset's clocked cycles; it does not find a missing reset that the logic
  makes up for.

Open (each in `signoff/pending` with its figure, or below):
- Timing after placement: setup -405 ps at SS in the whole run on P10a, from the upper
  line memory to the label table's queue; hold -58 ps in shift at SS from `scan_in[0]`,
  -21 ps at FF in func from `rdb_valid`. Placement now meets its bar (P13 -31.6 ps), but
  P13 reads -158 ps after the tree stage, and P12b lost 124 ps in the tree stage and 414 ps at global route, where `repair_design`
  on global-route parasitics built buffers that cost the merge loop 280 ps (run record
  P12). Without it, that stage's hold repair stopped at -95.5 ps.
- Routing: P10a's route holds 17,626 violations after two passes, and with them `lvs`
  (722 shorts, VDD to VSS among them), `drc` and `routing` fail. The router cannot be
  continued on a routed database: two more passes on P10a's left 19,048 (run record P10).
- The flow on main (commit 2f04ec3) has been run through placement only (P13, and with its
  tree stage where noted in run record P12); no run after P10a has a finished route. The
  fixes of P11 and P12 (ties, scan-output buffers, rows, keep-out, scan order, the
  placement changes and the `rtl` fix) are therefore not yet measured by sign-off.
- `electrical`: slew on 376 pins, the worst on the one tie-high cell that synthesis maps
  for all constants, and no buffer at the 16 scan outputs; both mended in the flow from
  commit 7fd5690, which no routed run has yet.
- `clocks`: port skew 78 ps against 50 on `u_pass_ctrl.vec_valid_seen`; clock slew at TT
  190 ps against 60 on 117 pins.
- `ir`: VDD 6.51% and VSS 2.70% against 2.4%. VDD's worst lay on rows just south of the
  line memory and residual row macros, which the floorplan from commit c2f5a64 no longer
  places. With the pad feed points of commit 89d4dce the same database gives VSS 1.46%
  (passes) and VDD 6.07%, still the row drop.
- `rtl`: 1,257 of 16,791 registers differ from the RTL in the whole run on P10a. The
  causes (the table's flops named by row and column, and 17 constant flops) are mended in
  commit 9b0a95a, and `rtl` passes on that commit's synthesized netlist; no layout from it
  has been through sign-off.
- Preview power 46.5% of full load against 40% (P10a routed, TT, extracted parasitics).
- Hot spot: the hottest window lies 67.8 um from the keep-out, over the west input
  registers (P10a routed).
- Utilization 57.8% against 54% on P10a's routed database.
- Size: 97,517 cells synthesized against about 51,000 (sign-off `size` passes its ceiling).
- Clock tree: mean insertion 580 ps and skew 141 ps on P10a routed, over review finding
  B3's 500 ps budget.
- Throughput of merge-dense rows and of the resolve (review rows R7 and R8).
- Mutants: `signoff run signoff/tradewind.toml --only mutants -j 4` at commit 4b74174
  catches 26 of 30 in the whole draw (bar 26) and 19 of 20 in control logic (bar 14).
  Before that commit's labeller cases (`wide_merges`, `shared_winner`, `arch_winners`) the
  same draw caught 26 and 16; the cases catch the stuck pending count, `holds_winner` link
  and winner order. Five survive, with these reasons:
  - `mdl_seen` stuck low in the pass sequencer changes nothing at the ports. `make formal`
    (run record F01) proves that `mdl_seen` is never high during a pass, for the sequencer
    and the model output unit with free neighbours, so `pass_end` never reads it. The same
    property fails at step 21 on a patched copy of the code before review row R12's fix.
  - The labeller compare `reference_less[6][3]` (a label at P[8] of the group before
    below one at P[2..3]) counts only if the next group holds the P[8] label without
    seeing it in its window, which needs a table drop between the two window reads, and
    the drop's hazard stall clears the merge pair. Argued, not proved.
  - The banks' `write_ok` compare against an access in flight: a resolve write is issued
    only in `RES_WRITE`, one cycle after the bank's registered `sweep_done`, when that bank
    has no read, eviction or walk in flight. Argued, not proved.
  - The load enable of the table's queue word 1: a word that is not valid is read only by
    the drop hazard, so the mutant can add or remove a one-cycle stall while the table is
    nearly full. The bench does not judge stall cycles one by one.
  - A bank chip enable stuck high only adds SRAM reads while idle. The bench sees only the
    ports (sign-off's `design` check rejects a bench that binds into the SRAM models), but
    the project's idle check fails on it (`tests/bad_inputs/bank_enable_stuck.sh`: 1 of 11
    enables active from 5,972 to 7,973 ns) and passes on the RTL.
- The timing ECO stage (`make eco`) is written and has not been run; it is not in the
  chain to the final database.
- Placement's repair calls vary from run to run (the sixth call gained 21 ps on P13 and
  1 ps on P12h), so the placed slack is not guaranteed on another placement.
- CI takes 19 minutes against an aim of 20 (`.ci/run` in a fresh clone of commit a166cf2 with an empty HOME, on six of the machine's cores beside a global route, a detailed route and sign-off's equivalence proofs). Placement's one repair call takes 7 of them, and without it the floorplan check reads 51.99% utilization against its floor of 52%.

## RTL freeze

RTL freeze is declared at commit 5c9b29a. Its synthesis gives 97,526 cells, 13,310 um2 of
standard cells and 7,086 um2 of SRAM macros. With the growth for scan and repair that the
specification's Floorplan section allows, 54% utilization gives a core of
175.23 x 247.05 um and a die of 179.55 x 251.37 um, the outline of run P08. From here an
RTL change needs a reason from a report, a review or a failing test. The P08 layout holds
the RTL of commit 26b6ca9, which differs from the frozen RTL only in the pass
sequencer's fix of review row R12.

One change has been made since, in commit 9b0a95a, for the sign-off `rtl` check of the
whole run on P10a (1,257 of 16,791 registers unproved). Seventeen unreset flops that only
ever load 1 are now read as constants, and synthesis maps the label table's arrays to
flops word by word so that they keep the RTL's names. The netlist is equivalent to the
frozen RTL's at all 370 outputs and 16,102 registers (`equiv` between the two syntheses),
and `rtl` passes on the new synthesized netlist; it has not been run on a layout yet.

## Using the repository

Tools that the project needs: the machine's `signoff` command (sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy
and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs the model's tests and checks that the generated cases are current, sign-off's
`lock`, `design`, `bench`, `coverage` and `mutants`, the flow through legal placement with
`scripts/check_floorplan.tcl`, and sign-off's early check on the placed database. CI's
flow builds in `build/ci/` (`CI_PLACEMENT=1`) and places without the timing- and
routability-driven pass, since it checks the placement and not its timing. It makes one
repair call (`REPAIR_CALLS=1`), whose buffers bring the utilization up to the check's
floor. It passed in 1,167 s (19 minutes) in a fresh clone of commit a166cf2 with an empty
HOME, on six cores of a loaded machine: synthesis 168 s, floorplan, grid and scan 182 s,
global placement 192 s and placement 618 s, with the sign-off checks (692 s) and the early
check (256 s) running beside them. On the same cores commit 0164391 took 71 minutes, 47 of
them in global placement.

`make gds` builds the layout: synthesis, floorplan, grid, scan swap, global and
detailed placement, clock tree, global route, detailed route, finish and the GDS, each
stage with its database under `build/flow/`. `ROUTE_PASSES=N` bounds the router to passes
0 to N (P10a used 1). `make eco` runs the timing ECO on the routed database; it has not
been run yet and is not in the chain. A stage runs again when the content of its scripts
or sources changes. The whole sign-off run, as made on P10a, is

    signoff run signoff/tradewind.toml --record -j 8

which writes `runs/signoff.csv` (a generated file: its figures are that run's).
`tests/bad_inputs/` holds the scripts that made the bad inputs on which the project's
own checks were seen to fail.

and the project's own checks are make targets: `check-floorplan`, `check-gating`,
`reset-xsim`, `scan-shift`, `sram-idle`, `power-ratio` and `hot-spot`, each with
`CHECK_DB=build/flow/final.odb` for the final database. `make formal` runs the
SymbiYosys proof of run record F01, outside CI.

`make views` writes the hand-off views into `build/views/` from the final database: the
GDS, an abstract LEF, Liberty models at SS, TT and FF, the netlist, the SPEF and each
mode's SDC. `make check-views` reads the abstract and the models into a test top and times
them against the block's own port timing. `make signoff` runs the whole chain: the layout
to GDS, the sign-off command into `build/signoff/full`, the project's own checks on the
final database, then the views and their check. The integration notes in `doc/` describe
the views and what the chip must meet.

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/unit/` | unit benches |
| `formal/` | the proof of the pass sequencer's `mdl_seen` invariant |
| `constraints/` | SDC by mode |
| `flow/` | synthesis and layout scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, units, power, review table, integration notes |
| `runs/` | run table and run records |
