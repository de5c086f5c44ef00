# Tradewind-MOS

Tradewind-MOS is the moving-object segmenter of a phone ISP's burst capture. For every 8x8
block of an aligned burst frame it takes the motion estimator's vector and confidence,
predicts the camera's motion from a six-parameter affine model, classes the residual as
strong or weak, grows the foreground, labels it with 8-connectivity in raster order, and
resolves the labels into components with their block count, residual sum and bounding box.
From the background it fits the next affine model. A frame gets up to three passes. The
block is one flat level, `tradewind`, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with nine
SRAM macros.

<img src="runs/p15_final.png" width="280" alt="run P15 after detailed routing and filler: SRAMs in blue, the keep-out hatched, the label table in red">

Run P15 after detailed routing and filler (run record `runs/p14-route-and-correlation.rst`):
the residual-row and line memories west of centre, the label table's fence around the
keep-out north-east of centre, and the four statistics banks back to back in the east half.
Grey cells belong to no unit by name, which in the flat netlist means every gate and
buffer that is not a flop.

**The design is not signed off.** Run R12 is the newest layout: R11's tree database (the
RTL of commit 385cc25) through a global route that holds back more of M2 and M3 (commit
fdd80c9), one routing pass that left 44,605 router violations (R11 46,047), and the ECO
of commit e4fe7cd, which routes again every net that the route's violation report names
and puts the early port registers behind delay buffers, through one router pass that
left 61,299. Its sign-off run of the items that the ECO changes, `signoff run
signoff/tradewind.toml --only lock,rebuilt,slack,clocks,electrical,drc,lvs,ir,equiv,structure,antenna -j 8`
at commit e4fe7cd beside the specification's lock folder, gave
`SIGNOFF FAIL tradewind (not signed off): 5 passed; failed: drc, lvs, slack, clocks, electrical; not applicable: antenna; not run: design, bench, coverage, mutants, gatesim, size, rtl, crossings, frozen, placement, macros, grid, routing, power, corners, parasitics, sdc, constrained, exceptions, levels, goals, faults, record`;
`lock`, `rebuilt`, `structure`, `equiv` and `ir` pass (VDD 1.959%, VSS 1.171% against 2.4%).
Setup is -136.3 ps at SS (R11 -175.7), 13 pins are over the slew limit at SS (R11 667),
port skew is 53.9 ps at SS (R11 95.5 ps; 1 of 980 port registers over 50 against 258) and
passes at TT and FF, but 66 register clock pins are over the 60 ps clock slew limit at TT
(worst 111 ps at `u_stream_in.vec_port[216]`, the one port register still over), where R11
passed, and hold misses by 48.4 ps at SS at the stream input's port registers, whose
clock the new buffers delay (run record `runs/r12-layer-adjustment-and-eco.rst`, with the
picture `runs/r12_final.png`). `routing` and the rest of the whole run were not run on
R12: the routing check alone took 82 minutes on R11, which did not fit in this session.

Before it, R11 (synthesis through the flow of commit 7417448, one routing pass, the
finish made from the routed database with `ECO_SKIP=1` because the ECO's router stopped
on DRT-1231) had the whole sign-off run, `signoff run signoff/tradewind.toml --record -j 8`
at commit bf65eec: `SIGNOFF FAIL tradewind (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record`.
It failed `rebuilt` and `ir` on the bump points of the previous die, and lay away from the
lock folder. Commit 79b586b copies the grid's new points, and `--only lock,rebuilt,ir
--record -j 4` at that commit passed all three (VDD 1.956%, VSS 1.167% against 2.4%); its
`record` item stopped with "the checks that ran gave no figure". `runs/signoff.csv` holds
R11's whole run (run record `runs/r11-pass-end.rst`, with the picture
`runs/r11_final.png`).

Release 1.0 is run P15: the frozen RTL (with commit
9b0a95a's change) through the flow of commit c496a04, routed in five passes to 879
router violations. Its whole sign-off run, `signoff run signoff/tradewind.toml --record
-j 8` on P15's final database and GDS, gave `SIGNOFF FAIL tradewind (not signed off): 22 passed; failed: routing, ir, drc,
lvs, slack, clocks, electrical` (P10a's had 21 and `rtl` failing as well). Every miss stands in
`signoff/pending` with its figure.

After the release, run P16 routed P15's tree database again with the critical nets
first (the flow of commit 5efc06b). Its whole sign-off run gave `SIGNOFF FAIL tradewind
(not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical`, with
setup at -256.4 ps instead of -415.5 ps and functional hold passing; `runs/signoff.csv`
held that run's figures until R11's (run record `runs/p16-critical-nets-first.rst`). The
table below gives R12's or R11's figures where a row names them, and otherwise P15's and,
where it says so, P16's.

## Targets and results

Bench figures are from CI's runs at commits 1ff8ca3 and e06b110, main's RTL, where a row
names no other run. Layout figures name their run, and only R11's and R12's are of the RTL
from commit 385cc25: P15 is the flow of commit a67e08a (floorplan trial branch `fp-b1`, the
same scripts apart from CI's placement switch) from P13's synthesized netlist of commit
9b0a95a's RTL; C3 is `make correlation` on P15's tree-stage database; P10a is the last
routed run, on the previous floorplan, and the whole sign-off run is on P10a. R1 is the
frozen RTL through the flow of commit f3808f2 to global route, and R2 main's RTL (with
the preview changes) from synthesis to global route through the flow of commit fc65569.
R3 is R2's global placement with the broadcast trees of `runs/r3-broadcast-trees.patch`
to global route, and also gives R2's power and hot-spot figures, estimated on R2's
global-route database (run record `runs/r3-broadcast-trees-and-r2-route.rst`). R4 is
the labeller's window select from synthesis to the tree stage (run record
`runs/r4-window-select.rst`); R4T, R5 and R6 start from R4's global placement with R3's
trees, the trees that keep synthesis's own loads (main's flow from commit c90e344), and
those trees with cloned clock gates (run record `runs/r5-hold-broadcast-gates.rst`).
R8 and R9 run from synthesis to global route through main's flow of commit 50f5904 with
the RTL of commits 04f7cb2 and b6ef060, the merge loop, port ready and segment sums, and
R10 is R9's placement through the tree stage with the ungated branches trimmed, main's
flow from commit 3e4ee8e (run record `runs/r8-merge-loop.rst`). R11 is main's RTL of
commit 385cc25, the pass end and BIST mends, from synthesis through main's flow of commit
7417448 (run record `runs/r11-pass-end.rst`), and R12 is R11's tree database through
main's global route of commit fdd80c9 and ECO of commit e4fe7cd (run record
`runs/r12-layer-adjustment-and-eco.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| core clock at SS | 1.0 GHz, setup uncertainty 30 ps | missed: R12, sign-off `slack` -136.3 ps at SS in func and bist from the line memory's `rdata_out[24]` to `u_labeler.u_alt.queue[103]` (1,269 of 35,505 endpoints, TNS -54.8 ns) after the ECO's repair and one router pass; R12 read -65.6 ps at global route after repair (TNS -24.0 ns) and -182.3 ps routed before the ECO, on the flow's extraction; R11, sign-off `slack` -175.7 ps at SS in func and bist from `u_labeler.u_alt.cast[2]` to `entry_winner[7][7]` (1,596 of 35,505 endpoints, TNS -74.15 ns) on the wires of one routing pass, setup met at TT and FF and in shift; R11 read -69.6 ps at global route after repair (TNS -25.4 ns), and the ECO's repair, not in its final database, took the routed figure to -121.4 ps; P15, sign-off `slack` -415.5 ps at SS from the line memory's forward register to the table's queue (3,827 of 33,443 endpoints, TNS -364.6 ns), -140.5 ps at TT, -13.8 ps at FF; the flow's own report agrees to 0.1 ps; placed -33.7 ps, within the placement bar of 5% of the period; -104.9 ps after the tree; global route -297.2 ps before repair and -376.6 ps after; -111.6 ps before repair with critical nets routed first (C3); P16, P15's tree database routed with the critical nets first: sign-off -256.4 ps at SS (3,164 endpoints, TNS -235.3 ns); R1, the tree with slew repair and useful skew on the frozen RTL: -133.7 ps at global route after repair; R2, main's RTL from synthesis: placed -7.2 ps, -132.9 ps at global route after repair (TNS -88.9 ns); R3, broadcast trees: -167.2 ps (TNS -86.9 ns); R4, the labeller's window select (merged in commit 88c0185): -117.5 ps after the tree's setup repair (R2 -132.1 ps); R5, R4 with the broadcast trees that keep synthesis's own loads (the flow of commit c90e344): placed -39.2 ps, -104.3 ps after the tree (TNS -53.9 ns), -104.3 ps at global route before repair (TNS -41.4 ns) and -116.5 ps after (TNS -53.6 ns); R5C, R5's tree database through the global route of commit bfae477 (setup repaired again on the rerouted nets): -111.6 ps (TNS -47.1 ns), hold +5.3 ps; R8, the merge loop's and the port ready's RTL from synthesis: -79.2 ps at global route after repair (TNS -40.5 ns); R9, main's RTL of commit b6ef060 (R8 and the segment sums): placed -12.5 ps, -107.4 ps after the tree, -85.2 ps at global route after repair (TNS -36.5 ns), hold +10.0 ps; R10, R9's placement with the tree's ungated branches trimmed (main's flow from commit 3e4ee8e): -63.6 ps at global route after repair (TNS -23.6 ns, 1,094 endpoints), hold +10.0 ps; R11, the RTL of commit 385cc25 (the pass end and BIST mends) through main's flow of commit 7417448: placed -41.3 ps (TNS -0.59 ns), -90.3 ps after the tree and its repair (TNS -36.1 ns, R10 -118.3 ps), hold +8.7 ps, port registers 56.1 ps from the mean; R11 routed in one pass as above | R12, R11, P15, C3, P16, R1, R2, R3, R4, R5, R5C, R8, R9, R10 |
| hold, also at FF | 10 ps uncertainty | missed on R12: sign-off `slack` -48.4 ps at SS and -25.3 ps at TT from `vec_data[45]` to the stream input's port register (10 and 9 endpoints), whose clock the ECO's port delay buffers delay, and -20.5 ps at FF into the statistics bank's write data (26 endpoints), in func, shift and bist; met on R11: sign-off `slack` passes hold in func, shift and bist at SS, TT and FF; missed on P15: sign-off `slack` -20.6 ps in func at FF (6 endpoints), -84.0 ps in shift at SS from `scan_in[0]` (8 endpoints); P16: func passes, shift -85.1 ps at SS on the same path (review row L7) | R12, R11, P15, P16 |
| throughput | each lane takes one block per cycle, so a 50 MP pass takes about 98,000 cycles, plus one cycle for each group that needs more than two merges: 1000 on the bench's rate, which counts those cycles as groups; sign-off's goal holds only the busy workload, to at least 995 | busy workload 999; missed on the bench's other scenes: fence 568, holes 640, rail 338, chain 952 (scenes in the open item below); the same in CI's run at commit 1ff8ca3 | sign-off `bench` at commits 716f373 and 1ff8ca3 |
| standard cells | about 51,000 estimated; about 97,400 in the specification's Size section | R11: 99,859 synthesized (8,764 of them buffers), 17,124 flops, sign-off `size` passing; P15: 97,389 synthesized, 16,098 flops | R11, P13, P15 |
| utilization | 54% | R11: 53.8% routed (`scripts/check_floorplan.tcl` on the final database; the flow reports 54%); P15: 53.5% routed (`scripts/check_floorplan.tcl` on the final database), 50.0% placed | R11, P15 |
| outline | west and east edges 1.4 times the others; die 44,000 to 47,700 um2 | die 183.60 x 257.04 um (47,192 um2), core 179.28 x 252.72 um, ratio 1.400; R11, with the second table of kept flags: die 184.52 x 258.39 um (47,678 um2), core 180.20 x 254.07 um, ratio 1.4004 (`scripts/check_floorplan.tcl` on CI's placement) | P15, R11 |
| keep-out | 15 x 15 um north-east of centre, no cells, M1 to M4 blocked | at +24.2, +20.2 um from the centre, 0 cells, M1 to M4 obstructed (`scripts/check_floorplan.tcl`); R11's floorplan at +24.6, +20.3 um | P15, R11 |
| signal layers | M1 to M7 | M2 to M7, the tree on M4 to M7 | P15 |
| SLVT share | at most 32% of cells | R11: 25.56% (28,959 of 113,295 cells); P15: 26.76% routed | R11, P15, `scripts/check_gating.tcl` |
| clock gating | at least 92% of flops behind root, unit and group gates | R11: 98.58% (16,881 of 17,124); P15: 97.96% (15,769 of 16,098), routed | R11, P15, `scripts/check_gating.tcl` |
| idle power | at most 15% of full load | R11: 4.0% at TT with its extracted parasitics (1.17 mW against 29.60 mW); P15: 3.8% at TT, extracted parasitics (1.14 mW against 29.80 mW) | R11, P15, `scripts/power_ratio.sh` |
| preview power | at most 40% of full load | missed: R11 41.9% at TT with its extracted parasitics (12.40 mW against 29.60 mW); P15 46.6% (P16 47.0%); the tree from the root gate to the group gates takes 5.07 mW in preview against 5.10 mW at full load; the RTL of run A02 reads 41.1% on R2's global-route database with placement parasitics (estimate, not routed), where the tree above the group gates still takes 3.915 mW in preview against 3.945 mW at full load; the held stats wake is estimated to take 1.04 mW of it; R5's global-route database: 41.1% (estimate), the tree above the group gates 4.063 mW in preview against 4.093 mW; R9's: 41.4% (estimate), idle 4.1% | P15, `scripts/power_ratio.sh`, `scripts/power_breakdown.sh`, A02, R2 (run record R3), R5, R9 |
| hot spot at the keep-out | hottest 15 x 15 um window at the keep-out | missed: R11 42.4 um away, centred at (78.2, 92.2) um, 0.847 mW against 0.243 mW in the hottest window touching the keep-out; P15 88.3 um away, centred at (12.7, 186.7) um over the west input registers (0.971 mW against 0.254 mW beside the keep-out); R2's global-route database: 86.8 um, 0.789 mW against 0.216 mW; R5's: 80.8 um, 0.698 mW against 0.252 mW; R9's: 44.6 um, 0.734 mW at (77.2, 89.2) um against 0.234 mW | P15, R2 (run record R3), R5, R9, `scripts/hot_spot.sh` |
| static IR drop | 2.4% at full-load power (3% at 1.25 times) | R12: VDD 1.959% and VSS 1.171%, sign-off `ir` passing at commit e4fe7cd; R11: VDD 1.956% (13.7 mV at the upper line memory) and VSS 1.167%, sign-off `ir` passing at commit 79b586b; 1.25 times not run; P15: missed, VDD 2.567% (18 mV beside the upper line memory), VSS passes (sign-off `ir`); on P10a VDD was 6.07% | R12, R11, P15 |
| SRAMs enabled in idle | none | R11: none (11 enables inactive from 5,972 to 7,973 ns); P15: none (`scripts/sram_idle.sh` on the final netlist's power bench, 11 enables low from 5,972 to 7,973 ns) | R11, P15 |
| BIST on the final netlist | passes | passes in sign-off `gatesim` on R11 (22 of 22 items) and on P15 (20 of 20 runs) | R11, P15 |
| DRC, LVS | clean | missed: R12's routing pass left 44,605 router violations and its ECO's router pass 61,299; sign-off `drc` fails 20 of 23 items in the 99 of 494 windows that its deck ran on (M4 horizontal spacing 690, M4 bends 326, M5 vertical spacing 316, M4 vertical spacing 272), most near (78 to 96, 139 to 148) um, and `lvs` finds 2,444 shorts; R11's one routing pass left 46,047 router violations (11,619 of them M2 end-of-line keep-outs), sign-off `drc` fails 19 of 22 items in the 99 of 494 windows that its deck ran on (M4 spacing 528 and 335 markers, M4 bends 350, M5 spacing 188), most near (78 to 96, 121 to 160) um in and beside the label table's fence, and `lvs` finds 1,438 shorts; P15: the router left 879 violations after five passes; sign-off `drc` fails 7 of 10 items with 41 markers in the 99 of 494 windows that its deck ran on, every one in the table's fence west of the keep-out, and `lvs` finds 83 shorts (P10a: 722); P16 left 1,191 after 13 passes, all in the same place | R12, R11, P15, P16 |
| CI | 20 minutes | 831 s at commit 46b2e92 (`.ci/run`, fresh clone, empty HOME, fifteen pinned cores, nothing beside it; the same function figures); 778 s at commit e4fe7cd on seven pinned cores beside R12's ECO, and 725 s at commit 700fd73 on nine pinned cores beside R12's global route (coverage 99.28% and 97.94%, mutants 28 of 30 and 19 of 20), within the aim; 1,415 s at commit 4bd3434 on nine pinned cores beside R11's global route, over the aim (coverage 99.28% and 97.94%, mutants 28 of 30 and 19 of 20); 958 s at commit 79b586b on five pinned cores beside the end of R11's whole sign-off run (the same function figures), within the aim; 1,087 s at commit 4c3b09a (`.ci/run`, fresh clone, empty HOME, ten pinned cores, nothing beside it); 1,336 s at commit fc65569 and 1,206 s at commit f3808f2 on five pinned cores beside the tree and global-route stages of runs R1 to R2; 1,643 s at commit b8e95df on eight pinned cores beside R4's placement, 443 s over the aim; 961 s at commit c90e344 on eight pinned cores beside R5's global route; 999 s at commit bfae477 on eight pinned cores with only short analyses beside it; 973 s at commit 631432e on ten pinned cores with nothing beside it; 1,018 s at commit b6ef060 on ten pinned cores beside a tree stage on the other five (coverage 99.28% and 97.93%, mutants 26 of 30 and 19 of 20); 1,009 s at commit 3e4ee8e, the branch trim, on ten pinned cores with nothing beside it (the same figures); missed: 1,544 s at commit e06b110, with no repair call in CI's placement and the function checks beside synthesis (646 s), on nine pinned cores beside R11's global placement on the other six, and 2,174 s at commit 1ff8ca3 on that slower machine, nine pinned cores beside R11's global placement on the other six (synthesis 538 s, grid 292 s, placement 18 minutes; coverage 99.28% and 97.94%, mutants 28 of 30 and 19 of 20); at commit 10c1901 CI failed after 1,054 s in placement's constraint check on `bist_en` (run record R11) | CI |

## Status

Closed:
- Specification, interface, unit and power documents, integration notes; the review
  table with every finding's test or run and what it has shown (rows O1 to B5, R1 to
  R12, V1 to V3 and L1 to L10).
- Bit-exact reference model with its own tests, and 51 generated bench cases.
- The pass end and the BIST abandon: the pass ends once its map trailer and model result
  have been accepted at the ports, `bist_en` passes a two-flop synchronizer, an abandoned
  pass offers nothing new and leaves the held model and the kept flags as they were, and
  the next command waits for a transfer still on offer. The bench's `abandon` run (fourteen
  cases) and the `bist` run's held-result sweep fail on the RTL before commit 385cc25 and
  pass on it. `make formal` proves five pass-end properties for the sequencer and both
  output units, and each fails on its own bad input (run record F02). Run R11 lays it
  out, and its whole sign-off run passes `bench`, `gatesim`, `rtl`, `equiv` and
  `crossings`, where `bist_en` is listed as an input through a synchronizer.
- The whole RTL at full size (eight lanes, 64 table entries, 1,024 labels), passing all
  eleven bench runs. Sign-off's `design`, `bench`, `coverage` and `mutants` pass in CI's
  fresh clones of commits 10c1901, 1ff8ca3 and e06b110 (lines 99.28%, branches 97.94%,
  mutants 28 of 30 and 19 of 20). Sign-off `design`, `bench`, `coverage` (lines 99.15%, branches 97.82%)
  and `mutants` (26 of 30, control logic 19 of 20) pass in CI's fresh clone of c496a04
  and in the whole run on P15, and `design`, `bench`, `coverage` and `mutants` again in
  CI's fresh clone of f3808f2, with the preview changes of run record A02, and in CI's
  fresh clone of c90e344, with the labeller's window select (lines 99.27%, branches
  97.92%, mutants 26 of 30 and 19 of 20 in control logic).
- On R11's final database, in its whole sign-off run: `design`, `bench`, `coverage`,
  `mutants` (28 of 30, 19 of 20), `gatesim`, `size`, `equiv`, `rtl`, `structure`,
  `crossings`, `placement`, `macros`, `grid`, `power`, `parasitics`, `corners`, `sdc`,
  `constrained` and `exceptions` pass. The project's own checks on it pass the floorplan
  (utilization 53.8% routed, outline, keep-out, pins, macros, layers, 16 chains), gating
  (98.58%, SLVT 25.56%), the four-state reset simulation, the scan shift through all 16
  chains, the SRAM enables in idle and idle power (4.0%), and `make check-views` passes on
  its views.
- On P15's routed database, in the whole sign-off run: `rtl`, `equiv`, `gatesim` (BIST
  included), `crossings`, `structure`, `size`, `placement`, `macros`, `grid`, `power`,
  `parasitics`, `corners`, `lock` and `rebuilt` pass.
- The project's own checks on P15's final database: floorplan (utilization 53.5% routed,
  outline, keep-out, pins, macros, layers, 16 chains), gating (97.96%, SLVT 26.76%), the
  four-state reset simulation, the scan shift through all 16 chains, no SRAM enabled in
  idle, and idle power at 3.8% of full load.
- The hand-off views of P15 (`make views`), read back by `make check-views` at SS, TT
  and FF: the models agree with the block's own port timing within 15 ps, and are up to
  50.9 ps optimistic on output hold, which `doc/integration.rst` explains.
- Placement and global route agree when the critical nets are routed first: run C3 reads
  -111.6 ps at global route against -104.9 ps on placement parasitics, and 4% more wire
  capacitance on its 133 worst paths. The flow's global route takes that option from
  commit 0ff2fbe on; P15 was routed before it.
- The outline from the measured growth, inside the specification's die area.
- Constraints for `func`, `shift` and `bist`; sign-off's early check passes in CI.
- CI in 1,087 s at commit 4c3b09a, 999 s at commit bfae477, 973 s at commit 631432e and
  1,018 s at commit b6ef060, the RTL of runs R8 and R9, and 1,009 s at commit 3e4ee8e
  (1,206 s, 1,336 s, 1,643 s and 961 s at f3808f2, fc65569, b8e95df and c90e344 on five
  to eight cores beside other runs), and at commits 1ff8ca3 and e06b110, the RTL of run
  R11, in 2,174 s and 1,544 s, over the 20-minute aim, on a slower machine with nine
  cores: the flow through placement for its structural checks,
  without the timing- and routability-driven pass, and each of its four structural
  faults seen to stop it. CI's make runs every part past a failure and fails at the end.

Open (each in `signoff/pending` with its figure, or below):
- R11 and R12, the layouts of the RTL from commit 385cc25, are routed in one pass. A
  detailed route of more passes needs the whole machine for about five hours, which does
  not fit beside the rest of the chain in a session on this machine. R12's global-route
  setting took a fifth off the first pass's time and a sixth off M2's violations, but
  left 44,605 (R11 46,047); how fast later passes converge with it was not measured. The
  ECO's router now passes where R11's stopped on DRT-1231, because it routes again every
  net that the route's violation report names (review row L9; the report holds at most
  10,000 of each type, so it named 35,883 of the 44,605), but one pass of it over those
  13,790 nets left 61,299 violations, more shorts on M3 to M7 than before, and
  sign-off `lvs` 2,444 shorts (R11 1,438): the ECO's nets need more router passes, or a
  route that is clean before the ECO. Setup on R12 is -136.3 ps at SS, worst in the
  labeller's alternate-label unit. The ECO's port delay buffers (review row L10) took the
  port registers from 95.5 to 53.9 ps from the mean at SS (1 of 980 over 50, passing at
  TT and FF), but put 66 register clock pins over the 60 ps clock slew limit at TT (worst
  111 ps), where the slew guard had read at most 45 ps at SS with no wires on the new
  nets, and cost hold at the stream input's port registers
  (-48.4 ps at SS), which the ECO's hold repair, timed with wire-load models on the
  changed nets, did not see. The tree stage's own port balance still compares the late
  arrival with sign-off's midway mean, 27 to 45 ps apart on R11. 13 pins are over the
  slew limit at SS on R12 (R11 667), 2 at TT and at FF, and one over the capacitance
  limit at FF.
- Setup at SS: -415.5 ps on P15 from the line memory's forward register to the table's
  queue, with the table, the statistics unit and the labeller worst. P15 went from -104.9 ps
  after the tree to -376.6 ps at global route with the default net order. P16 routes P15's
  tree database again with the critical nets first: -111.6 ps at global route before
  repair and -159.8 ps after (run record P16). The tree is where setup goes: on P18's
  placement (-21.1 ps) the first timing with the tree reads -247.9 ps, because a few
  broadcasting registers and the clock gates' enables launch late (run record of T2,
  E3, P19 and T3, whose databases were lost with a build machine). The tree stage now
  moves the launch registers that start the most failing paths and the worst ones to
  earlier nets of their own branch (`flow/useful_skew.tcl`). Run R1 (frozen RTL, flow
  of commit f3808f2): -145.9 ps before the tree's repair, -126.9 ps after it, and
  -148.9 ps at global route before repair, -133.7 ps after (T3 -148.7 ps, P16
  -159.8 ps). Its worst path has 127 ps of skew against it at the capture register.
  Moving the worst paths' capture registers to later nets or behind a buffer of their
  own (commit 382ef46, run R1b) lifts the total (-99.3 to -87.8 ns at global route) but
  not the worst path (-137.3 ps). R2, main's RTL from synthesis with the same flow,
  places at -7.2 ps and reaches -132.9 ps at global route after repair. Run record R3
  reads R2's 2,579 failing paths after the tree: the tree costs each about 107 ps (launch
  less capture clock delay), half of it the registers' spread and half the
  specification's 5% on-chip variation on the unshared part of the tree, and nearly all
  would pass without it. Most start at registers of high fanout (`mg_valid`,
  `stall_kept`, `skid_valid`) whose loads synthesis reached through chains of up to 18
  buffers, half or more of those paths' data delay. Rebuilding those nets as trees over
  their placed loads (R3) lifted the table and the top's registers but left the
  labeller's worst path at -167.2 ps at global route: 1,010.6 ps of data from
  `stall_kept` through the table's next window to the label compares, longer than the
  period, on a loop whose other side has only 21.7 ps. These loops need an RTL change
  with fewer levels from the stall and merge registers to the window compares; no flow
  setting found so far pays for it. Run R4 (`runs/r4-window-select.patch`, run record
  `runs/r4-window-select.rst`) prepares the next window's links for both the arriving
  and the held group and lets the stall select at the end: function sign-off passes
  with it (mutants 26 of 30, the same survivors), it places at -2.6 ps, and after the
  tree's setup repair it reads -117.5 ps against R2's -132.1 ps, with the labeller no
  longer worst; it is merged (commit 88c0185). Its first hold repair looped on one scan
  input at -34.4 ps; the tree stage now bounds each hold repair and gives what it
  leaves delay cells of its own (`flow/hold_mend.tcl`, commit 543f698). After the tree
  six of R4's ten worst endpoints were clock gate enables, behind chains of up to 15
  synthesis buffers on the stall's broadcast and gates that take the edge about 200 ps
  before the registers that launch their enables. Run R5 (run record
  `runs/r5-hold-broadcast-gates.rst`) rebuilds those chains as trees over the placed
  loads but keeps the loads that synthesis hung on the driver's own net (R3's trees
  moved them three levels down; R4T, R3's trees on R4, ended the tree stage at
  -157.3 ps): -104.3 ps after the tree (TNS -53.9 ns), -104.3 ps at global route before
  repair and -116.5 ps after (TNS -53.6 ns; R2 -132.9 ps and -88.9 ns), in the flow
  from commit c90e344. The loss after repair came from rerouting the repaired nets;
  global route now repairs setup again on the new routes (commit bfae477), and R5C,
  R5's tree database through it, ends at -111.6 ps and -47.1 ns, hold +5.3 ps: setup at
  global route is still about 11% of the period short, against the 5% that a detailed
  route waits for. R5's worst path after the tree is the merge loop again,
  `mg_valid[1]` to the table's queue, 888.1 ps of data with the capture clock 105 ps
  before the launch clock, and `mg_valid` starts 429 of the 1,467 failing endpoints at
  its global route. Cloning the group gates by location (R6, not adopted) did not move
  the gates' early edge: -141.6 ps after the tree's setup repair. On R5's tree a group
  gate sits 78 to 120 ps ahead of its registers behind 2.4 to 3.3 levels of buffers;
  leaving the small gates out of the tree builder (R7, not adopted) unbalanced the tree
  (-169.5 ps after the setup repair, hold -271.5 ps). The SRAM clock pins sit 67 ps
  after the registers' mean, behind paths from the line memories. For R5C's report the
  RTL now takes the table's drops from the count's own bits, counts the labeller's
  losers as a tree, selects the stream port's ready by accept at the end and adds the
  segment residual sums as trees (commits 60b5d51, 04f7cb2 and b6ef060; run record
  `runs/r8-merge-loop.rst`). R9, that RTL from synthesis, ends its global route at
  -85.2 ps (TNS -36.5 ns), and R8 without the sums at -79.2 ps (TNS -40.5 ns), about
  30 ps better than R5C, with `mg_valid` gone from the worst starts. R9's worst path,
  `stall_label` into the labeller's prepared links, had 82 ps of tree skew against it:
  under each unit gate the tree builder delays the gate's own registers with a chain of
  delay buffers, and on R9 they came 25 to 41 ps after the gated registers in label,
  stats, nbhd and solver. The tree stage now takes buffers out of those chains until
  the means meet (`flow/branch_trim.tcl`, commit 3e4ee8e), and R10, R9's placement
  through it, ends the global route at -63.6 ps (TNS -23.6 ns, 1,094 endpoints), 6.4%
  of the period short against the 5% that a detailed route waits for, for 3,148 hold
  delay cells in the tree stage against R9's 1,700. The classes now start at
  `pair_winner` into the stats merge queue (-55.8 ps), `mg_valid` (-62.9 ps) and the
  stream's `vector_lane` (-47.0 ps).
- Hold: met on R11 in every mode and corner. On P15, -20.6 ps at FF in func and -84.0 ps in shift from `scan_in[0]`. The flow's shift
  repair had timed no gated register, because with `test_mode` held at 1 OpenSTA passes
  no clock through the clock gates. `flow/shift_hold.tcl` now repairs under the
  functional SDC with `scan_en`, `test_mode` and the scan inputs free and the scan
  inputs 80 ps early (commit 02f086f, review row L7): under the shift SDC its buffers
  had cost 82 ps of setup in run P19. On P16's routed database the ECO stage took shift
  hold from -91.9 to +5.0 ps before its router (run E3). No routed layout with it has
  been read by sign-off.
- `electrical`: slew on 828 pins at SS and capacitance on 9. The ECO stage now runs
  `repair_design` with 10% margins before timing repair (commit 02f086f); on P16's routed
  database that left 249 of 883 pins over the slew limit (run E3), and no routed layout
  with it has been read by sign-off.
- `drc` and `lvs`: the router's 879 leftover violations give 41 deck markers in the
  sampled windows and 83 shorts, all in the table's fence west of the keep-out, where the
  densest bins hold 19 to 21 pins per um2 (`make density`). One site of padding in global
  placement brings the peak to 19.2 (run P18, placed only; in the flow from commit
  70fffb4). T3, the first route with it, had 48,087, 12,118 and 10,971 violations after
  its first three passes (P16: 56,082, 18,065 and 17,681) when its machine was lost.
  R1, R1b, R2 and R3 end global route without overflow. R2's global route was routed in
  detail beside R3: 49,433 violations after the first pass (43 minutes), 30,221 at 60%
  of the second, when it was stopped at 45.8 GB of the machine's 47 (run record R3). A
  detailed route of this design needs the whole machine for about five hours.
- `ir`: VDD 1.956% (13.7 mV at the upper line memory) and VSS 1.167% on R11 against 2.4%, passing in sign-off at commit 79b586b with the grid of commit d066c72 (run IR1); the drop at 1.25 times full-load power has not been run. On P15, VDD 2.567% against 2.4% beside the upper line memory; VSS passes. Run IR1's grid
  (an M7 strap over the line memories' middle, their M5 straps at half the pitch) reads
  2.028% and 1.214% in sign-off on a copy of P15 with the grid rebuilt; it is in the flow
  from commit d066c72, and no routed run has it.
- Preview power 41.9% of full load on R11 (12.40 mW against 29.60 mW), and 46.6% on P15: the root gate and the unit gates pass every edge
  of a pass, so the tree above the group gates costs the same in preview as at full load.
  The RTL now has four changes for it (run record A02: the least-squares zero load, a unit
  gate for the kept flags, the labeller's `reference` behind its group gate, the kept
  lookup select), estimated at 42.4% from P15's routed figures. On R2's global-route
  database, the first layout with them, the script reads 41.1% with placement
  parasitics; the tree above the group gates still costs the same in both windows
  (3.915 against 3.945 mW), and the statistics unit's branch of it is 1.042 mW. The
  stats wake (`runs/a02-stats-wake.patch`) would bring the estimate to 38.5%, but with it
  the mutant check catches 25 of 30 against the bar of 26: the wake stuck high changes no
  output, and the check's proof of it does not finish. It can go in once a bench case
  catches one more of the four survivors below. Run record R8 applied it again with a
  project check of the stats gate's open share in preview (133 permille, 1000 with the
  wake tied high), which sign-off's bench may not read inside the design, and searched
  the `write_ok` and `reference_less[6][3]` survivors for a catching input (a probe over
  the ten bench runs, 30 seeds of the labeller's unit bench, a directed scene). None
  was found, so the wake stays held.
- Hot spot: on R11 the hottest window lies 42.4 um from the keep-out, at (78.2, 92.2) um (0.847 mW against 0.243 mW). On P15 it lies 88.3 um from the keep-out, over the west input
  registers, even with the west pins spread (86.8 um on R2's global-route database). The check's map shows the table's fence at
  0.79 uW/um2 on average (0.46 mW in its hottest window), below what the specification's
  SRAM figures give alone (1.4 to 2.9 uW/um2) and far below the lanes (0.97 mW), so no
  placement of the table makes it the hot spot (review row L6).
- `clocks`: R11's port skew is 95.5 ps at SS at `u_stream_in.vec_port[39]` (258 of 980 port registers over 50), and its clock slew passes. P15: port skew 77.9 ps against 50 at `map_last` (3 of 979 port registers), clock
  slew 330.9 ps at TT against 60 on 138 pins; mean insertion 524.0 ps routed against
  review finding B3's 500 ps, skew 198.9 ps over the core registers. P16: port skew
  71.1 ps at `u_pass_ctrl.vec_valid_seen`, clock slew 152.7 ps on 68 pins, skew 140.1 ps.
  The tree stage now sizes up or splits clock nets over 60 ps at SS (`flow/clock_slew.tcl`)
  and moves port registers, or their gate, toward the mean. In R1 that took the register
  clock pins over 60 ps at SS from 124 to none before repair and 8 at global route (worst
  85.6 ps), and the port registers from 107.0 to 79.9 ps off the mean: the map output's
  gate cannot move because its enable fails, and the stream input's registers stay 74 to
  80 ps late. Mean insertion 551.0 ps at global route. In R2 three gates moved and every
  port register lies within 49.4 ps of the mean, with 2 clock pins over 60 ps at SS at
  global route (worst 65.5 ps at `map_last`); sign-off has read neither.
- Throughput: the bench's scenes run below the requirement's rate. Sign-off's bench run on
  commit 716f373 (signoff 1.6d, `--only design,bench`) gave `vector_rate_permille` 999 on
  the busy workload (170 random objects on 1,024 x 64 blocks). The `stalls` run's own cases
  gave 568 on the fence (256 x 10 blocks, one-block pickets on every even column of rows 1
  to 8, so every group holds four labels in four banks), 640 on holes (64 x 10, one object
  whose rows 2 to 7 are open at every fourth column), 338 on the rail (176 x 8, a U and 72
  pickets joined by a rail in row 5, whose 71 merges overflow the 64-entry table) and 952
  on the chain (40 x 8, five groups a row, bars joined in row 6 by chained merges of 7 into
  5 and 5 into 3). Each rate is 1,000 times the sum of the groups and one cycle for each
  group with three or four merges (two for five or six), over the cycles from the first to
  the last group accepted. The requirement therefore asks for 1000 on every case, which for
  the rail, with 18 such cycles, is 907 groups in 1,000 cycles. The specification's
  Throughput section gives the rate by pattern.
- Static drop at 1.25 times full-load power against 3% has not been run.
- Mutants: sign-off's draw follows the RTL. CI's runs at commits 10c1901 and 1ff8ca3 catch 28 of 30
  in the whole draw (bar 26) and 19 of 20 in control logic (bar 14). `mdl_seen` stuck low, a survivor of the
  earlier draws, is caught by the `abandon` run, because a pass can now take its result
  before its trailer. Three mutants of the new RTL survived a first run at commit 533fa2a and got cases:
  `!bist_sync` stuck high at the map and model ports (item 2A now allows no map transfer
  after the third edge), `trailer_seen_next` stuck high (item 5C), and label 916's flag
  in the resolve's table stuck high, since no case read back so high a label with its
  component dropped (case `exhaust_drop`, commit d835959). The others, and why they
  survive:
  - The labeller compare `reference_less[6][3]` (a label at P[8] of the group before
    below one at P[2..3]) is read only when W and a merge-pair winner, or both winners,
    select those two labels in the next group. The P[8] block is the next group's P[0],
    so that group sees the label in its own window and compares it exactly, unless a
    table drop comes between the two window reads. Case `pair_drop` makes such a drop
    without a hazard stall: a group's first pair, added in its extra cycle, drops the
    entry while the second pair waits, and the next group reads the raw label with W
    holding the translated one. The mutant survives it, because the P[2..3] label must
    also reach that group. It cannot come as W, since lane 7 touches P[8], and as a
    winner it needs one of its losers in the next group's window right of P[0], which
    is a label of the group before seen again past the P[8] column. We found no frame
    that gives this with the P[8] label the smaller, and neither did about 1,200 random
    frames that overflow the table. Argued, not proved.
  - The banks' `write_ok` compare against an access in flight (inverted in an earlier
    draw, not in this one): it
    is read only while `write_valid` is high, in `RES_WRITE`, which starts one cycle after
    the registered `sweep_done` of the parent's read. By then the bank's read pipeline is
    empty, because the sweep has one read out at a time, an eviction needs an intake or
    the drain's flush and neither comes after the folds, and merge walks end before the
    drain. So `in_flight` is low whatever the compare gives. Argued, not proved.
  - The load enable of the table's queue word 1, stuck open: the word then also loads
    while it is not valid. Such a word is masked out of the window and read only by the
    drop hazard, so the mutant can add or remove a one-cycle hold of the labeller and
    never changes a label or a merge. Word 1 is empty while the table is nearly full
    only in the frame's last row, because elsewhere the next row's first word has
    arrived by a row's last group, and rows of fewer than 11 groups cannot fill the table
    (a group makes at most six merges, and each is freed a row later). The last row is
    labelled behind the flush row, after the last input group has been taken, so the
    hold can only delay the pass's last map groups and records by a cycle, and the
    specification fixes no such latency. The mutant moved no input cycle and no end of
    pass in the `labels`, `errors`, `stalls`, `passes` and `workload` runs, and no input
    cycle in about 570 random frames that overflow the table (the end of pass was timed
    in 240 of them).
  - A bank chip enable stuck high only adds SRAM reads while idle. The bench sees only the
    ports (sign-off's `design` check rejects a bench that binds into the SRAM models), but
    the project's idle check fails on it (`tests/bad_inputs/bank_enable_stuck.sh`: 1 of 11
    enables active from 5,972 to 7,973 ns) and passes on the RTL.
- The timing ECO stage (`make eco`) is in the chain to the final database from commit
  f1c68f9 on. Its trial on P15 was stopped in its detailed route, whose memory the global
  route of P16 beside it could not spare, and on R11 its repair took setup from -175.7 to
  -121.4 ps before its router stopped on DRT-1231. R12 is the first run through it, with
  one router pass on six threads (7,331 s, 46.5 GB at its peak of the machine's 47): its
  final database reads -136.3 ps, with the router violations and hold misses above.
  `ECO_SKIP=1` passes the routed database to the finish unchanged.
- Placement's repair calls vary from run to run (P13 six calls, P15 five), so the placed
  slack is not guaranteed on another placement.

## Release

Release 1.0 (tag `v1.0`) goes out from run P15, the best routed database, and is not
signed off, for the misses above. It was not built by one `make signoff` of a clean
checkout: P15's stages were built in turn in one build folder, synthesis at commit
2f04ec3 (run P13, the same RTL and synthesis script), floorplan to global route at
commit 0164391 with the floorplan change of `fp-b1`, and detailed route, finish, GDS,
views and checks at commit c496a04, whose stage scripts equal those except for CI's
placement switch, which is off outside CI. The sign-off run and the project's checks
read the final database at the release commit. The README's figures are from that run
unless a row names another.

The hand-off views are built by `make views` from the final database: GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC. `doc/integration.rst`
tells the chip team how to use them and what the block was closed to, and
`doc/power.rst` gives the power results. After the release the flow's global route
routes the critical nets first (commit 0ff2fbe), which no full run has used yet.

## RTL freeze

RTL freeze is declared at commit 5c9b29a. From there an RTL change needs a reason from a
report, a review or a failing test. One change has been made since, in commit 9b0a95a, for
the sign-off `rtl` check of the whole run on P10a (1,257 of 16,791 registers unproved):
seventeen unreset flops that only ever load 1 are read as constants, and synthesis maps
the label table's arrays to flops word by word so that they keep the RTL's names. That
netlist is equivalent to the frozen RTL's at all 370 outputs and 16,102 registers (`equiv`
between the two syntheses). Four changes followed for preview power, which P15's power
check read at 46.6% against 40% (run record A02): the least-squares stages' zero load
(formerly a patch), a unit gate of their own for the kept flags, the labeller's `reference`
flops back behind their group gate, and the kept lookup ports' select. The table's drop
decode (run record P14, no timing gain) and the stats wake (run record A02, held for the
mutant check) are kept as patches in `runs/` and are in no layout. The labeller's
window select at the end (commit 88c0185, `runs/r4-window-select.patch` before), for run
R3's timing report, went in with run R5's global route (-116.5 ps after repair against
R2's -132.9 ps, run record `runs/r5-hold-broadcast-gates.rst`) and CI's pass at commit
c90e344. For R5C's timing report, the table's drops read from the count's own bits and
the labeller's loser counts as a tree (commit 60b5d51), the stream port's ready selected
by accept at the end (commit 04f7cb2) and the segment residual sums as trees (commit
b6ef060) went in with runs R8 and R9 (-79.2 and -85.2 ps at global route after repair
against R5C's -111.6 ps, run record `runs/r8-merge-loop.rst`). The pass end and the BIST
abandon were changed for failing tests: the bench's `abandon` run and the reworked
held-result sweep of its `bist` run fail on the RTL before commit 385cc25 and pass on it.
The pass now ends once the map trailer and the model result have been accepted at the
ports, `bist_en` passes a two-flop synchronizer, the map and model ports offer nothing new
once it is seen, the next command waits for a transfer still on offer, and the kept flags
and the held model change only when a pass completes (a second table of 1,024 kept flags,
copied on `pass_over`). Run R11 carries this RTL (run record `runs/r11-pass-end.rst`).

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
routability-driven pass, since it checks the placement and not its timing. It makes no
timing repair call (`REPAIR_CALLS=0`, one call from commit 2f04ec3 to 1ff8ca3), and the
function checks run beside synthesis. It passed in 1,203 s in a fresh clone of commit cdf80a9
with an empty HOME, on five pinned cores beside a detailed route of ten threads, in 920 s
at commit c496a04 on six pinned cores beside a route of eight threads, and in
1,167 s at commit a166cf2 (synthesis 168 s, floorplan, grid and scan 182 s, global
placement 192 s and placement 618 s, with the sign-off checks and the early check beside
them). Commit 0164391, which placed with the timing-driven pass, took 71 minutes on the
same cores.

`make gds` builds the layout: synthesis, floorplan, grid, scan swap, global and
detailed placement, clock tree, global route, detailed route, finish and the GDS, each
stage with its database under `build/flow/`. The clock tree stage repairs the builder's
tree for slew, moves launch, capture and port registers along their own branches, and
repairs hold in shift under the functional SDC. `ROUTE_PASSES=N` bounds the router to
passes 0 to N (P10a used 1). `make eco` runs the timing ECO on the routed database
(the early port registers behind delay buffers of their own, slew and timing repair on
extracted parasitics, then the router on the touched nets and on every net named in the
route's violation report, `ECO_ROUTE_PASSES` passes), and finish reads its database; run E3 went through its repair
on P16 and was stopped in its router. `ECO_SKIP=1` passes the routed database to the finish unchanged, as for R11. A stage runs again when the content of its scripts
or sources changes. The whole sign-off run, as made on R11 (and before it on P10a, P15 and P16), is

    signoff run signoff/tradewind.toml --record -j 8

which writes `runs/signoff.csv` (a generated file: its figures are that run's).
`tests/bad_inputs/` holds the scripts that made the bad inputs on which the project's
own checks were seen to fail.

and the project's own checks are make targets: `check-floorplan`, `check-gating`,
`reset-xsim`, `scan-shift`, `sram-idle`, `power-ratio` and `hot-spot`, each with
`CHECK_DB=build/flow/final.odb` for the final database. `make formal` runs the
SymbiYosys proofs of run record F02, outside CI.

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
| `formal/` | pass-end proofs of the sequencer and the output units, with their bad inputs |
| `constraints/` | SDC by mode |
| `flow/` | synthesis and layout scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, units, power, review table, integration notes |
| `runs/` | run table and run records |
