R12: global route with heavier pin-layer adjustments, and the ECO through its router
====================================================================================

R12 starts from R11's tree database (the RTL of commit 385cc25, synthesis to the tree
through the flow of commit 7417448). Its global route, detailed route, ECO, finish and
GDS are main's stages: global route and detailed route at commit fdd80c9, which holds
back 0.55 of M2, 0.4 of M3 and 0.2 of M4 to M7 in place of R11's 0.25 on every layer,
and the ECO, finish and GDS at commit e4fe7cd. The content stamps of synthesis and
placement were written for main's files, whose changes since R11 touch only the bench's
test list in ``design.json`` and a comment in ``flow/place.tcl``, so that the stages up to
the tree were not run again. Global route ran on six pinned cores and six threads, as
R11's, the detailed route on eight of each, and the ECO, finish and GDS on eight pinned
cores, the ECO's router on six threads to keep its memory inside the machine's.

Global route
------------

The global route took 2,898 s (R11 4,724 s), of which 9 min 21 s routing (R11 16 min
30 s), and left no overflow after seven extra iterations. M2's demand fell by 30%, and
the layers above took it::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              557103        254229           45.63%             0 /  0 /  0
   M3             1065006        506744           47.58%             0 /  0 /  0
   M4             1073686        299895           27.93%             0 /  0 /  0
   M5             1110705        321040           28.90%             0 /  0 /  0
   M6              881203        208016           23.61%             0 /  0 /  0
   M7              894639        213240           23.84%             0 /  0 /  0
   Total          5582342       1803164           32.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1263674 um

R11's demand was 362,796 on M2, 602,740 on M3, 218,152 on M4 and 255,428 on M5, with
1,252,489 um of wire. Three setup rounds followed the repair::

   Timing, global route, before repair
   wns max -100.46
   tns max -43561.64
   Global route: setup round 1, worst slack -165.4 to -77.9 ps
   Global route: setup round 2, worst slack -77.9 to -71.7 ps
   Global route: setup round 3, worst slack -71.7 to -65.6 ps
   Timing, global route, after repair
   wns max -65.64
   tns max -23953.04
   worst slack min 10.09

=================================  ===================  ===================
global route                       R11                  R12
=================================  ===================  ===================
before repair                      -103.4 ps, -41.9 ns  -100.5 ps, -43.6 ns
after repair                       -69.6 ps, -25.4 ns   -65.6 ps, -24.0 ns
hold after repair                  +10.2 ps             +10.1 ps
overflow                           0                    0
stage time                         4,724 s              2,898 s
=================================  ===================  ===================

The worst units are the labeller (-65.6 ps) and its alternate-label unit (-60.3 ps),
as on R11. Every register clock pin stays under the 60 ps slew bar (worst 53.2 ps). The
placement is R11's, so the global-route picture is R11's (``runs/r11_route_global.png``).

Detailed route
--------------

The route's first pass (``ROUTE_PASSES=0``, eight threads) took 3,807 s with pin access
(R11 4,711 s): pin access 5 min 44 s against 8 min 21 s, and the pass 56 min 7 s against
68 min 5 s, with 7 h 16 min of CPU time against 8 h 47 min and 40.9 GB at its peak. It
left 44,605 violations against R11's 46,047::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    423      0    754      0    633      0    961      0
   EOL                  0   1060      0    115      0    715      0    299      0    160      0     52
   Metal Spacing      164    377      0   1173      0    876      0    703      0   1067      0    566
   Recheck             14   2135      0   2712      0   3256      0   2411      0   1293      0    256
   Short                0    727     24    208     30    821    139    841    143   1714    136   1000
   eolKeepOut           0  10119      0    481      0   3360      0   1689      0    804      0    192
   Total wire length = 1070460 um.

M2 carries 14,418 of them against R11's 17,406 (end-of-line keep-outs 10,119 against
11,619), and M6 and M7 more shorts (1,714 and 1,000 against 1,335 and 734). The setting
takes a fifth off the first pass's time and a sixth off M2's violations, but not the
count that the later passes start from; how fast they converge was not measured, because
a route of more passes does not fit beside the rest of the chain in a session.

On the flow's extraction the routed database read -182.3 ps (TNS -75.4 ns) and hold
+2.55 ps (R11: -175.7 ps, +2.5 ps).

The ECO
-------

Two changes to the ECO stage came before its run on R12:

- Every net named in the route's violation report is routed again with the touched nets
  (commit 700fd73). R11's ECO router had stopped on DRT-1231 at
  ``u_kept.new_flag[929]/SI``. A run of the ECO's repair on R11's routed database,
  stopped before its router, gave R11's 1,057 changed cells and 801 touched nets again,
  and no changed or resized cell lay within 5 um of that flop; the route's report names
  the pin's net and the flop's D net in M2 spacing and end-of-line violations at the pin.
  Counting the cells within ten sites of a changed cell as touched would have added 9,156
  nets and still missed it. On two bad reports, one missing and one naming a net that the
  database lacks, the stage stops.
- Early port registers go behind delay buffers (commits 3766bea and e4fe7cd, below).

Port registers
~~~~~~~~~~~~~~

Sign-off's port skew on R11 was 95.5 ps at SS: ``u_stream_in.vec_port[39]`` at 404.8 ps
against a mean of 500.3 ps, and no port register more than 8.4 ps after the mean. The
stream input's registers on the west edge hang on leaf nets close to the root. A scratch
run on R11's final database with its extraction compared the arrivals with sign-off's:
the flow's late arrivals (``arrival_max_rise``) lay 27 to 45 ps after sign-off's at every
one of the 17,124 clock pins, because sign-off takes each register's latency midway
between early and late, by corner, through the same helper from which the SDC takes the
mean. The tree stage's port balance compares the late arrival with that mean, which is
why it read 56.1 ps where sign-off read 95.5.

``flow/port_delay.tcl`` reads the latencies as sign-off does and moves each leaf net's
early port registers behind a buffer of their own, one level at a time, while any lies
more than 30 ps before the mean at a corner; a buffer whose loads see more than 45 ps of
slew at SS takes the next size (BUFx2, BUFx4, BUFx6f, BUFx8). The first ECO attempt on
R12 left the slew guard unfired, because it looked for the new net by the name given to
``insert_buffer``, which appends to it, and read 74.9 ps of clock-pin slew at SS; it was
stopped, and the guard now finds the buffer as the registers' new driver. In R12's ECO::

   Port delay: level 1, 44 leaf nets with port registers over 30 ps early
   Port delay: level 2, 16 leaf nets with port registers over 30 ps early
   Port delay: level 3, 2 leaf nets with port registers over 30 ps early
   Port delay: level 4, 1 leaf nets with port registers over 30 ps early
   Port delay: worst clock pin slew at the port registers 55.2 ps at SS, 55.2 before
   Port delay: 980 port registers on clk, earliest 98.5 ps before the mean and latest 16.8 after, then 29.8 and 15.8 with 63 buffers (48 resizes over 45 ps of slew); mean at ss 516.4 ps, then 518.4

These figures are on the flow's extraction of the old nets, with no wires on the new
ones.

Repair and route
~~~~~~~~~~~~~~~~

The setup repair took the flow's figure from -182.3 to -121.9 ps. The functional hold
repair found 40 endpoints, at up to -42.9 ps, at the D pins of the stream input's port
registers, whose clock the buffers had delayed, and added 40 buffers; the shift repair
found 4 (worst -44.5 ps at ``cmd_cfg[26]``'s scan input), added 6 and ended at +5.3 ps::

   ECO: 35883 violations in the routed database, 12710 more nets to route again
   ECO: 1845 cells added or resized, 13790 nets to route again

The route's report lists 35,883 of the router's 44,605 violations: it holds at most
10,000 of each type, and end-of-line keep-outs and rechecks reach that bound. The nets of
the violations left out of it were not routed again unless they were also listed.

The router passed its pin access and its first pass on six threads without DRT-1231, in
1 h 37 min, and the stage took 7,331 s with 46.5 GB at its peak, of the machine's 47. The
one pass (``ECO_ROUTE_PASSES=0``) left 61,299 violations, against the 44,605 that the
route left: the 13,790 nets routed again among the kept wires came back with more shorts
(M3 2,048 against 208, M4 2,053 against 821, M5 2,532 against 841)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1169      0   1675      0    812      0   1255      0
   EOL                  0   1044      0    293      0    937      0    435      0    265      0     84
   Metal Spacing      475   1160      0   1438      0    937      0    783      0   1147      0    571
   Recheck             11   2276      0   2726      0   3413      0   2616      0   1411      0    288
   Short                0   1699    100   2048     57   2053    247   2532    170   2609    166   1737
   eolKeepOut           0  10131      0   1414      0   4858      0   2553      0   1397      0    304

A quarter of both reports' markers (23% after the route, 26% after the ECO) lie in the
box from (60, 100) to (120, 180) um, in and beside the label table's fence; the densest
20 um bins are (80, 120) and (80, 140) in both.

Finish
------

The finish took 363 s. On the flow's extraction of the final database::

   Timing, routed
   wns max -136.30
   tns max -54785.92
   worst slack min -52.36
   u_labeler.u_alt         4548    -136.3      447     -25.30
   u_labeler               2433    -127.0      288     -15.97

Setup gained 46.0 ps on the routed database's -182.3 ps, and lost 14.4 ps on the
repair's own figure of -121.9 ps. Hold fell from +5.3 ps before the ECO's router to
-52.4 ps: 14 endpoints in the stream input and 14 in stats (worst -20.5 ps). The hold
repair had timed the changed nets with wire-load models (EST-0027) and the port delay
nets with no wires at all. The final picture is ``runs/r12_final.png``.

Sign-off of the changed items
-----------------------------

The whole sign-off run was not made on R12: its routing check took 82 minutes on R11, and
with the ECO's 97 minutes of routing it did not fit in the session. ``signoff run
signoff/tradewind.toml --only lock,rebuilt,slack,clocks,electrical,drc,lvs,ir,equiv,structure,antenna -j 8``
ran at commit e4fe7cd in a checkout beside the specification's lock folder, on R12's
final database and GDS, from 00:25::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 121 s
   FAIL  lvs          6 of 7 items passed, 372 s
   FAIL  drc          3 of 23 items passed, 1201 s
   FAIL  electrical   7 of 19 items passed, 1288 s
   FAIL  slack        61 of 72 items passed, 1291 s
   FAIL  clocks       19 of 24 items passed, 3548 s
   PASS  ir           2 of 2 items passed, 3719 s
   SIGNOFF FAIL tradewind (not signed off): 5 passed; failed: drc, lvs, slack, clocks, electrical; not applicable: antenna; not run: design, bench, coverage, mutants, gatesim, size, rtl, crossings, frozen, placement, macros, grid, routing, power, corners, parasitics, sdc, constrained, exceptions, levels, goals, faults, record

``equiv`` and ``structure`` pass on the ECO's netlist. The misses::

   fail setup/func/SS: -0.1363 ns (at least 0), u_labeler.u_linemem.u_ram0/rdata_out[24] to u_labeler.u_alt.queue[103]$_DFF_P_/D; 1269 of 35505 endpoints miss, by 54.8 ns in all
   fail hold/func/SS: -0.048376 ns (at least 0), vec_data[45] to u_stream_in.vec_port[45]$_DFF_P_/D; 10 of 35434 endpoints miss, by 0.2601 ns in all
   fail hold/func/TT: -0.025284 ns (at least 0), vec_data[45] to u_stream_in.vec_port[45]$_DFF_P_/D; 9 of 35434 endpoints miss, by 0.1075 ns in all
   fail hold/func/FF: -0.020524 ns (at least 0), u_stats.g_bank[1].u_engine.port_word[46]$_DFF_P_/QN to u_stats.u_eqbank1.u_ram/wd_in[46]; 26 of 35434 endpoints miss, by 0.2393 ns in all
   fail slew/func/SS: 13 pins over; worst _120793_/A 0.373 ns (at most 0.32), _120770_/A 0.373 ns (at most 0.32)
   fail slew/func/TT: 2 pins over; worst u_cg_solver.u_icg/SE 0.3494 ns (at most 0.32), _175636_/SE 0.3442 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst _121837_/Y 23.2 fF (at most 23.04)
   fail shorts: 2444 shorts: VDD to VSS to _000017_ to _000051_, ...
   fail rule/M4.S.2: 690 of 'Min. horizontal spacing between M4 : 40nm' at (83.94, 147.08) in tradewind, ...
   fail rule/M4.AUX.3: 326 of 'M4 may not bend' at (78.01, 142.01) in tradewind, ...
   fail rule/M5.S.2: 316 of 'Min. vertical spacing between M5 : 40nm' at (77.82, 147.73) in tradewind, ...
   fail rule/M4.S.1: 272 of 'Min. vertical spacing between M4 : 24nm' at (78.10, 143.65) in tradewind, ...
   fail port_skew/func/SS/clk: 0.053877 ns (at most 0.05), u_stream_in.vec_port[216]$_DFF_P_/CLK at 0.5728, mean 0.5189; 1 of 980 port registers over
   fail slew/func/TT: 111 ps (at most 60), u_stream_in.vec_port[216]$_DFF_P_/CLK; 66 of 17124 pins over
   drop/VDD pass 1.9589 % (at most 2.4), 13.7 mV at u_labeler.u_linemem.u_ram1 (62.554, 146.304)
   drop/VSS pass 1.1709 % (at most 2.4), 8.2 mV at delaybuf_111_clk (68.526, 126.36)

Shift and bist give the same setup, hold and slew figures as func. The hold misses at SS
and TT are the input paths of the stream input's port registers, whose clock the port
delay buffers delay; the FF miss is the statistics bank's write data. Port skew fell from
95.5 to 53.9 ps at SS and passes at TT and FF; the one register over is late, not early,
and is also the worst of the 66 register clock pins over the 60 ps slew limit at TT, where
R11 had none. The slew guard read at most 45 ps at SS on nets that had no wires in the
ECO's timing, and the routed wires, among the ECO's new shorts, gave more. The pins over
were not read one by one.

=================================  ======================  ======================
figure                             R11 (whole run)         R12 (these items)
=================================  ======================  ======================
router violations                  46,047 after one pass   44,605 after one pass,
                                                           61,299 after the ECO
setup at SS                        -175.7 ps, 1,596 ends   -136.3 ps, 1,269 ends
hold                               passes                  -48.4 ps at SS
port skew at SS                    95.5 ps, 258 over       53.9 ps, 1 over
clock pins over 60 ps at TT        none                    66, worst 111 ps
pins over the slew limit at SS     667                     13
lvs shorts                         1,438                   2,444
drc items passing                  3 of 22                 3 of 23
=================================  ======================  ======================

The project's own checks on R12's final database, beside the sign-off run::

   utilization          pass  53.9% of the core against 54.0% routed
   clock_gating_percent 98.58  pass  (16881 of 17124 flops behind three gate levels, 0 untraced, limit 92% or more)
   slvt_percent 27.41  pass  (31226 of 113924 standard cells, limit 32% or less)
   reset_xsim: PASS (no control output unknown in 200 cycles after reset)
   scan_shift: PASS (16 of 16 chains shift 256 bits, longest 1108 flops)
   power_ratio: FAIL (idle 4.1% against 15%, preview 41.9% against 40%)
   hot_spot: FAIL (the hottest window lies 42.4 um from the keep-out)
   sram_idle: PASS (11 enables inactive in 5972 to 7973 ns)

Full load reads 29.80 mW of standard cells, preview 12.50 mW and idle 1.21 mW at TT with
the flow's extraction (R11: 29.60, 12.40 and 1.17 mW), and the hottest window holds
0.845 mW at (78.2, 92.2) um, as on R11.

Not run on R12: sign-off's ``routing``, ``design``, ``bench``, ``gatesim``, ``rtl``,
``crossings`` and the rest of the whole run, more routing passes, the views, and the
static drop at 1.25 times full-load power.
