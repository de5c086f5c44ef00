run,stage reached,WNS ps,TNS ns,hold,overflow,DRC count,area um2
p01,place_global,-808,-1420,not run,130 tiles (0.11%) estimated,not routed,21927 (57.5%)
p02,place,-876,-1509,not run,186 tiles (0.14%) estimated,not routed,22050 (53.4%)
p03,place,-934,-667,not run,not measured,not routed,22059 (52.6%)
p04,place,-718,-593,not run,not measured,not routed,22003 (53.3%)
p05,place,-289,-225,not run,not measured,not routed,22614 (53%)
p06,place (repair),-472,-351,not run,not measured,not routed,22551 (52%)
p07,place (repair),-97,-47,not run,not measured,not routed,22933 (53%)
p09,place (repair),-349,-318,not run,not measured,not routed,22933 (52%)
p08,route_global (repair),-431,-309,-123 ps (FF),0,"73,894 after the first pass; stopped in the second",25282 (58%)
p08e,cts (repair),-140,-102,-56 ps,not routed,not routed,24816 (57%)
p08g,route_global (electrical repair only),-512,-348,-170 ps (FF),not read,not routed,not read
p10a,route (two passes),-330 (global route),-325 (global route),-23 ps (FF),0,"17,626 after two passes (63,062 after the first)",25027 (58%)
p10b,route_global (stopped in its extra iterations),-221 (tree),-187 (tree),-62 ps (tree),overflow after 33 iterations,not routed,24889 (57%)
p11,place (stopped),-362,-355,not run,not run,not routed,23053 (53%)
p11b,place (stopped in repair),-843 (before repair),-427 (before repair),not run,not run,not routed,22994 (53%)
p11c,route_global (stopped at extra iteration 43 of 50),-380 (tree),-424 (tree),+10.7 ps (tree),overflow in extra iterations,not routed,24683 (57%)
p12a,place (repair),-144,-249,not run,not run,not routed,22542 (52%)
p12b,route (stopped in the second pass),-134 (placed); -258 (tree); -672 (global route),-217 (placed),-48.6 ps (global route),0 after 14 extra iterations,"67,230 after the first pass",24201 (56%)
p12c,place (repair),-165,-251,not run,not run,not routed,22439 (52%)
p12f,place (repair),-412,-752,not run,not run,not routed,22815 (53%)
p12h,place (six repair calls),-47.7,-10.4,not run,not run,not routed,22657 (52%)
p13,route_global (stopped in repair),-31.6 (placed); -158 (tree); -715 (global route before repair),-4.1 (placed),+6.3 ps (tree); -190 ps (global route before repair),0 after 19 extra iterations,not routed,24145 (56%; tree)
p14,route (stopped in its first pass),-814.5 (global route after repair); -714.8 (before repair),-959 (global route after repair),-167.7 ps (global route),0 after 19 extra iterations,not counted (stopped),24643 (57%; global route)
c1,route_global (P13 tree database; correlation),worst of P13's 40 placed paths per group: -455.8 at global route (-131.4 placed),not run,not run,0 after 19 extra iterations,not routed,not changed
c2,route_global (P13 tree database; -resistance_aware -critical_nets_percentage 10),worst of the same paths: -138.8 at global route,not run,not run,not recorded,not routed,not changed
p15,final (five detailed-route passes) and whole sign-off,-415.5 (sign-off SS); -33.7 (placed); -104.9 (tree); -376.6 (global route after repair),-364.6 (sign-off SS),-20.6 ps func FF; -84.0 ps shift SS (sign-off),0 after 13 extra iterations,879 router violations; drc 41 markers in 99 of 494 windows; lvs 83 shorts,24243 (53.5% routed)
c3,route_global (P15 tree database; -resistance_aware -critical_nets_percentage 10),-111.6 (global route before repair; -104.9 on placement parasitics),-76.4,not run,not recorded,not routed,not changed
ir1,pdn (P15 floorplan database); sign-off ir on P15 routed database with the grid rebuilt,not run,not run,not run,not run,not routed (new straps drawn over P15 signal wires),not changed
p17,place (P13 netlist; zone 4.25 keep-outs; fence at 45%),0.0 (placed),0.0 (placed),+18.4 ps (placed),not routed,not routed,22593 (50%)
p18,place (as P17 with one site of padding in global placement),-21.1 (placed),-0.28 (placed),+18.4 ps (placed),not routed,not routed,22689 (50%)
eco1,eco (P15 routed database; stopped in detailed route),-415.5 (before the ECO),-360.6 (before the ECO),-21.7 ps (before the ECO),not run,not counted (stopped),not changed
p16,final (13 detailed-route passes),-256.4 (routed; flow extraction); -111.6 / -159.8 (global route before / after repair),-235.0 (routed; flow extraction),+0.9 ps func (routed; flow extraction),0 after 13 extra iterations,1191 router violations,24125 (53% routed)
a02,synth (RTL change for preview power; no layout),not run,not run,not run,not run,not routed,13308 synthesized cell area (frozen RTL 13299)
t2,cts (P18 placement; useful skew trial; database lost),-147.9 (after the tree before repair; -247.9 without useful skew),not noted,not noted,not run,not routed,not noted
p19,route_global (P18 netlist; IR1 grid; shift repair under the shift SDC; detailed route stopped; database lost),-205.9 (after the tree and repair),not noted,not noted,0 after 9 extra iterations,not routed,not noted
t3,route (P19 placement; shift repair under the functional SDC; stopped after three router passes; database lost),-145.4 / -148.7 (global route before / after repair),not noted,not noted,0 after 9 extra iterations,10971 router violations after three passes,not noted
e3,eco (P16 routed database; stopped in its router; database lost),-221.1 (after the ECO's repair before routing),not noted,+5.0 ps shift (after the ECO's repair),not run,not counted (stopped),not noted
r1,route_global (frozen RTL; flow of commit f3808f2),-148.9 / -133.7 (global route before / after repair),-72.2 / -99.3 (global route before / after repair),+10.1 ps (global route after repair),0 after 9 extra iterations,not routed,24171 (53%)
r1b,route_global (R1's placement; flow of commit 382ef46),-139.4 / -137.3 (global route before / after repair),-67.3 / -87.8 (global route before / after repair),+10.1 ps (global route after repair),0 after 5 extra iterations,not routed,24164 (53%)
r2,route_global (main's RTL with the preview changes; flow of commit fc65569),-153.3 / -132.9 (global route before / after repair),-83.2 / -88.9 (global route before / after repair),+10.1 ps (global route after repair),0 after 9 extra iterations,not routed,24137 (53%)
r2d,route (R2's global route; stopped by hand in the second pass for memory; no database),-132.9 (global route after repair),-88.9 (global route after repair),+10.1 ps (global route after repair),0 after 9 extra iterations,"49,433 after pass 0; 30,221 at 60% of pass 1",24137 (53%)
r3,route_global (R2's global placement; broadcast trees of runs/r3-broadcast-trees.patch; not adopted),-160.4 / -167.2 (global route before / after repair),-78.8 / -86.9 (global route before / after repair),+9.6 ps (global route after repair),0 after 5 extra iterations,not routed,24129 (53%)
r4,cts (RTL with runs/r4-window-select.patch from synthesis; flow of commit da054f2; the first hold repair looped and was stopped; resumed from its setup checkpoint with the bounded hold repair of commit 543f698 through both hold repairs; no global route),-117.5 (after the tree's setup repair; -2.6 placed),-76.0 (after useful skew before repair),-1.0 ps func and +15.0 ps shift after the bounded repairs,not routed,not routed,22720 (50%) placed
r4t,cts (R4's global placement; R3's broadcast trees of runs/r3-broadcast-trees.patch; not adopted; global route stopped before it began),-157.3 (after the tree and repair; -90.3 placed),-111.4 (after the tree and repair; sum over units),-0.4 ps (after the tree and repair),not routed,not routed,24110 (53%)
r5,route_global (R4's global placement; broadcast trees that keep the driver's own loads and the bounded hold repair; main's flow of commit c90e344),-104.3 / -116.5 (global route before / after repair; -104.3 after the tree; -39.2 placed),-41.4 / -53.6 (global route before / after repair),+5.3 ps (global route after repair),1 after 6 extra iterations (iteration 5) and 0 at the end,not routed,24103 (53%)
r5b,route_global (R5's tree database; two more setup rounds on the rerouted nets after the stage's repair; trial),-102.1 (global route after the rounds),-47.1 (global route after the rounds),-10.3 ps (global route after the rounds),0 at the end,not routed,24105 (53%)
r5c,route_global (R5's tree database; flow of commit bfae477: setup in rounds on the rerouted nets and hold last),-111.6 (global route after repair; -110.1 / -101.1 / -111.6 before and after its rounds),-47.1 (global route after repair),+5.3 ps (global route after repair),0 at the end,not routed,24104 (53%)
r6,cts (R5 with the group clock gates cloned by location; branch r6-gate-clones; not adopted; stopped in its hold repair),-141.6 (after the tree's setup repair; -54.7 placed),-80.7 (after the tree's setup repair),not reached,not routed,not routed,22820 (50%) placed
r7,cts (R5's placement; small group gates left out of the tree builder's nets (runs/r7-small-gates.patch); not adopted; stopped before its hold repair),-169.5 (after the tree's setup repair; -199.8 after the tree before repair),-60.2 (after the tree's setup repair),-271.5 ps (after useful skew),not routed,not routed,not measured
r8,route_global (RTL of commit 04f7cb2: the table's drops from the count's bits, the loser counts as a tree, the port ready selected by accept; main's flow of commit 50f5904 from synthesis),-111.5 / -79.2 (global route before / after repair; -97.9 / -79.1 / -77.8 after its rounds; -100.8 after the tree; -39.6 placed),-56.0 / -40.5 (global route before / after repair),+9.8 ps (global route after repair),1 after 5 extra iterations (iteration 5) and 0 after 7,not routed,24096 (53%)
r9,route_global (R8's RTL and the segment sums as trees: main's RTL from commit b6ef060; main's flow of commit 50f5904 from synthesis),-95.7 / -85.2 (global route before / after repair; -83.0 / -79.1 / -85.2 after its rounds; -107.4 after the tree; -12.5 placed),-52.0 / -36.5 (global route before / after repair),+10.0 ps (global route after repair),1 after 5 extra iterations (iteration 5) and 0 after 6,not routed,24162 (53.3%)
r10,route_global (R9's placement; the tree stage takes delay buffers out of the unit gates' ungated branches (flow/branch_trim.tcl); main's flow from commit 3e4ee8e),-88.3 / -63.6 (global route before / after repair; -80.8 / -71.2 / -63.6 after its rounds; -118.3 after the tree; -12.5 placed),-41.5 / -23.6 (global route before / after repair),+10.0 ps (global route after repair),1 after 5 extra iterations (iteration 5) and 0 after 7,not routed,24145 (53%)
r11,final (one detailed-route pass; the ECO's router stopped on DRT-1231 and the finish read the routed database with ECO_SKIP=1) and whole sign-off at commit bf65eec; RTL of commit 385cc25 (the pass end and BIST mends) through main's flow and constraints of commit 7417448 from synthesis,"-175.7 (sign-off SS); -41.3 (placed); -90.3 (after the tree and its repair); -103.4 / -69.6 (global route before / after repair); -121.4 (routed after the ECO's repair, not kept)",-74.15 (sign-off SS); -0.59 (placed); -36.1 (tree); -25.4 (global route after repair),passes in every mode and corner (sign-off; worst +2.5 ps),0 after 4 extra iterations,46047 router violations after one pass; sign-off routing lists 31935; drc 19 of 22 items fail; lvs 1438 shorts,"24628 (54%; routed, before filler)"
r12,final (R11's tree database; global route with 0.55 / 0.4 / 0.2 held back on M2 / M3 / M4 to M7 (commit fdd80c9); one detailed-route pass; the ECO of commit e4fe7cd with the violation report's nets and the port delay buffers through one router pass),-136.3 (flow's extraction of the final database); -100.5 / -65.6 (global route before / after repair); -182.3 (routed); -121.9 (the ECO's repair before its router),-54.79 (final); -43.6 / -24.0 (global route before / after repair); -75.4 (routed),"-52.4 ps (final, flow's extraction; 14 stream-input and 14 stats endpoints); +10.1 ps (global route after repair); +2.55 ps (routed)",0 after 7 extra iterations,44605 router violations after one pass; 61299 after the ECO's router pass,"24678 (54%; after the ECO, before filler)"
