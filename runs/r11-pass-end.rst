R11: the pass end and BIST mends through the flow
==================================================

R11 is the RTL of commit 385cc25 from synthesis through main's flow and constraints of
commit 7417448. The RTL ends a pass once its map trailer and model result have been
accepted at the ports, puts ``bist_en`` through a two-flop synchronizer, offers nothing new
at the map and model ports once the synchronized ``bist_en`` is seen, and keeps a second
table of the 1,024 kept flags, which the resolve writes and which is copied over the
lookup table when a pass completes. ``constraints/func.sdc`` no longer holds ``bist_en``
by case analysis, and ``constraints/common.tcl`` bounds its path to the synchronizer.

Area and outline
----------------

The second table adds 1,024 flops. Synthesis gave 13,682.7 um2 of cells against main's
13,337.3 um2 (commit 716f373), and 1,247.0 um2 of scan growth against 1,172.2::

   Floorplan: cells 13682.7, scan growth 1247.0, repair 2314.1, port buffers 77.6, macros 7263.2 um2, taps 0.22% of the core

With the growth of 17% and the die on multiples of 1.35 um, the outline came to
186.30 x 260.82 um (48,591 um2) on the first synthesis of this RTL, over the
specification's 47,700 um2. R10 measured 15.1% from the scan netlist to global route, and
P15 read 53.5% routed with 17% planned, so the floorplan now plans 15.5%. The die steps
by whole sites and whole rows, and the ratio may stand up to 0.05% off 1.4::

   Floorplan: die 184.52 x 258.39 um, core 180.20 x 254.07 um

That is 47,678 um2, 22 um2 inside the limit, with a ratio of 1.4004 as the floorplan
check reads it. The picture of this floorplan is ``runs/r11_floorplan.png``: the SRAMs in
blue, the label table's fence in red and the keep-out hatched.

``scripts/check_floorplan.tcl`` on CI's placement of this RTL reads::

   utilization          pass  50.3% of the core against 50.5% placed
   outline              pass  184.52 x 258.39 um, ratio 1.4004
   keep-out             pass  15.00 x 15.00 um at +24.6, +20.3 um from the centre, obstructed on M1 M2 M3 M4, 0 cells inside
   scan-chains          pass  17105 of 17105 scan flops on 16 chains

The constraint on ``bist_en``
-----------------------------

The first attempt of R11, with the constraints of commit 385cc25, ran global placement for
5,877 s and then stopped in the flow's own constraint check, before it wrote its
database::

   Warning: There are 3 input ports missing set_input_delay.
     bist_en
   Warning: There is 1 unconstrained endpoint.
     u_bist_sync.stage1_q$_DFF_PN0_/D
   Error: place_global.tcl, 39 check_setup: input delay on bist_en, unconstrained endpoint

With ``bist_en`` free in func and no input delay, its path to the synchronizer had no
clock, so the bound of ``set_max_delay`` did not make the endpoint constrained. CI's run at
commit 10c1901 failed on the same check in its placement (the function checks passed,
mutants 28 of 30). ``constraints/common.tcl`` now gives the pin a zero input delay on
``clk``, which only ties the path to a clock, and keeps the 1 ns bound and the hold
exception (commit 7417448). CI's placement then passed the check, and sign-off's early
check on it passed ``sdc`` (33 items), ``constrained`` (26) and ``exceptions`` (3). The
second attempt of R11 started from the same synthesis and floorplan.

Placement
---------

The second attempt's global placement took 5,697 s on six pinned cores (the first, which
shared its cores for its first hour, 5,877 s), against about 45 minutes for R9's on the
previous machine. After legalization, before the setup repair, placement read::

   Timing, placement before repair
   wns max -486.14
   tns max -382696.62
   worst slack min 18.46
   u_labeler.u_alt         4548    -486.1      821    -128.18
   u_labeler               2433    -484.4      383    -104.06

The repair calls followed, about 25, 10 and 10 minutes long, until one gained less than
2 ps::

   Place: repair call 1, worst slack -75.6 ps
   Place: repair call 2, worst slack -41.6 ps
   Place: repair call 3, worst slack -41.3 ps
   Timing, placement after repair
   wns max -41.29
   tns max -585.09
   u_labeler               2433     -41.3       36      -0.57
   top                     4539     -10.2        1      -0.01
   Design area 23110 um^2 50% utilization.

That is within the placement bar of 5% of the period, but R9 placed at -12.5 ps. The worst
path is the stall into the labeller's window, 969 ps of data through 30 cells, of which
the first 335 ps are ``stall_kept`` and its broadcast::

   stall_kept$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)           87.7
   _093168_/Y (AND4x2_ASAP7_75t_SL)                    169.7
   broadcast_buf_198/Y (BUFx12f_ASAP7_75t_SL)          262.9
   broadcast_buf_1208/Y (BUFx12f_ASAP7_75t_SL)         334.9
   ...
   u_labeler.window_linked[8]$_DFF_P_/D                969.0
   slack (VIOLATED)                                    -41.3

``stall_kept`` is a register of the kept-flag unit, which now holds both tables and is
placed in the south-west (``runs/r11_place.png``, the ring of the lower west corner),
while the window lies in the table's fence at the centre. Whether the larger unit moved
away from the labeller was not compared with R9's placement, whose database is gone.

Checks on this RTL
------------------

- Function sign-off in CI's fresh clones of commits 10c1901, 1ff8ca3 and e06b110: design
  14 of 14, bench 15 of 15 (eleven runs), coverage lines 99.28% and branches 97.94%,
  mutants 28 of 30 and 19 of 20. The bench's rates are main's: busy workload 999, fence
  568, holes 640, rail 338, chain 952 permille.
- ``make formal`` (run record F02) and the ctrl unit bench, seeds 1, 4 and 7 on this
  RTL and 1 to 8 on the RTL before its last two sequencer changes.
- ``scripts/check_floorplan.tcl`` on CI's placement, above.

The tree stage
--------------

The tree stage began at 12:01 and was still in its first hold repair at this stop. Its
reports so far, against R10's (R9's placement on the previous machine)::

   Timing, after the tree, before repair
   wns max -218.60
   tns max -95016.34
   Branch trim: u_cg_root.u_icg ungated 11 registers at 639.0 ps, gated 16601 at 590.1 ps, 2 of 20 delay buffers taken out
   Branch trim: u_cg_flags.u_icg ungated 34 registers at 595.8 ps, gated 2053 at 582.7 ps, 0 of 9 delay buffers taken out
   Timing, after the branch trim
   wns max -218.60
   tns max -76602.05
   Timing, after useful skew, before repair
   wns max -191.38
   tns max -52144.20
       final |       0 |    1198 |        5 |      0 |     2 |    +0.0% |  -90.252 |   -57295.5 |   -37333.3 |   1450 | u_labeler.window_touch\[8\]

==================================  ===================  ===================
figure                              R10                  R11
==================================  ===================  ===================
placed, after the repair calls      -12.5 ps (R9)        -41.3 ps, -0.59 ns
after the tree, before repair       -308.4 ps, -75.5 ns  -218.6 ps, -95.0 ns
after the trim                      -284.3 ps, -54.7 ns  -218.6 ps, -76.6 ns
after useful skew                   -298.1 ps, -53.6 ns  -191.4 ps, -52.1 ns
after the tree's setup repair       not in the record    -90.3 ps, -37.3 ns
after the tree and its repair       -118.3 ps, -39.5 ns  -90.3 ps, -36.1 ns
hold at the stage end               not in the record    +8.7 ps
port registers from the mean        not in the record    56.1 ps
cell and macro area                 not in the record    24,603 um2 (54%)
==================================  ===================  ===================

The trim took out 8 buffers, as in R10, and the flags' gate, which now feeds both
tables, kept its 9. The hold repair that followed started from -84.0 ps at a scan input
and then held one pin, the scan input of ``u_stats.g_bank[3].u_engine.result_large``, at
-32.8 ps for over 1,500 iterations while it added buffers elsewhere, the loop that
``flow/hold_mend.tcl`` bounds by buffer count. It ended at its bound and left no pin for
the mend (worst hold 12.1 ps), and the shift repair took its -124.4 ps to 15.0 ps. The
stage took 5,334 s and ended with::

   Timing, after the tree and repair
   wns max -90.28
   tns max -36077.00
   worst slack min 8.67
   u_labeler               2433     -90.3      258      -9.88
   u_stats                 9518     -69.4      220      -4.60
   Port registers: 980 on clk, mean 541.5 ps, worst 123.2 ps from it before and 56.1 after, 72 moves tried
   Design area 24603 um^2 54% utilization.

R11 leaves the tree 28.0 ps and 3.4 ns better than R10, at 9.0% of the period short. The
port registers stay 56.1 ps from the mean against sign-off's 50.

Global route
------------

Global route ran again from the tree database, since the first attempt had been stopped
with the session, from 14:00 on six pinned cores. It routed in 16.5 minutes and left no
overflow after four extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1005361        362796           36.09%             0 /  0 /  0
   M3             1390286        602740           43.35%             0 /  0 /  0
   Total          6119231       1790293           29.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1252489 um

Two setup rounds on the rerouted nets and the bounded hold repair followed, and the stage
took 4,724 s (5.8 GB at its peak)::

   Timing, global route, before repair
   wns max -103.36
   Global route: setup round 1, worst slack -112.9 to -71.3 ps
   Global route: setup round 2, worst slack -71.3 to -69.6 ps
   Timing, global route, after repair
   wns max -69.57
   tns max -25389.33
   worst slack min 10.19
     u_labeler               2433     -69.6      234      -5.98
     u_lsq                   1297     -54.1       35      -0.69
     u_labeler.u_alt         4548     -50.3      363      -7.98
     u_kept                  4864     -48.5      154      -3.12
   Design area 24628 um^2 54% utilization.

The worst endpoint is still the labeller's window (``u_labeler.window_linked[8]``).
Every register clock pin stays under the 60 ps slew bar (worst 53.2 ps). The picture is
``runs/r11_route_global.png``.

=================================  ===================  ===================
global route                       R10                  R11
=================================  ===================  ===================
before repair                      -88.3 ps, -41.5 ns   -103.4 ps, -41.9 ns
after repair                       -63.6 ps, -23.6 ns   -69.6 ps, -25.4 ns
hold after repair                  +10.0 ps             +10.2 ps
overflow                           0                    0
=================================  ===================  ===================

R11 misses the bar of 5% of the period that the flow sets for detailed routing by
19.6 ps. The route was started anyway, because this RTL needs one routed layout and a
whole sign-off run, and on this machine a route of more than its first pass does not fit
in a session.

Detailed route and the ECO
--------------------------

The route's first pass (``ROUTE_PASSES=0``) took 4,711 s with pin access, on eight
threads and 41.4 GB at its peak, and left 46,047 violations (R2's first pass 49,433).
Most are end-of-line keep-outs on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    477      0    801      0    472      0    837      0
   EOL                  0   1559      0    238      0    683      0    257      0    121      0     35
   Metal Spacing      174    564      0   1452      0    883      0    641      0    774      0    472
   Recheck             21   2248      0   2588      0   3192      0   2325      0   1183      0    227
   Short                0   1416     55    442     33    863    126    745    124   1335    111    734
   eolKeepOut           0  11619      0    873      0   3353      0   1323      0    546      0    124
   Total wire length = 1059180 um.

On the flow's extraction of those wires, setup read -175.7 ps (TNS -74.1 ns), worst in
the labeller's alternate-label unit, and hold +2.5 ps. The ECO stage's repair took setup
to -121.4 ps, with 472 slew buffers, 565 cells resized (556 of them threshold swaps) and
14 hold buffers::

   ECO: 1057 cells added or resized, 801 nets to route again

Its router then stopped 12 minutes into its pass, after 38 minutes of the stage::

   [ERROR DRT-1231] Pin u_kept.new_flag\[929\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 126 DRT-1231

That pin's net was not among the 801. The stage can now pass the routed database to the
finish unchanged (``ECO_SKIP=1``, commit bf65eec), and R11's finish and GDS were made that
way, so its final database has the route's wires and none of the ECO's repairs. An ECO
that also destroys the wires of the nets beside the cells that it moves is not written
yet. The finish took 295 s and the GDS followed; the picture of the final database is
``runs/r11_final.png``.

Whole sign-off run
------------------

``signoff run signoff/tradewind.toml --record -j 8`` ran at commit bf65eec on R11's
final database and GDS, on ten pinned cores, in 4,931 s up to its last check (routing).
Its verdict line::

   SIGNOFF FAIL tradewind (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable only because that checkout did not lie beside the
specification's lock folder. ``rebuilt`` and ``ir`` failed on the bump points of the
previous die, which the grid of this outline no longer reaches::

   fail signoff/tradewind.power.toml: differs from build/flow/power_sources.toml
   error drop/VSS: power.sources: ['M9', 23.05, 9.52] lies on no wire of VSS

Commit 79b586b copies the built points, and ``--only lock,rebuilt,ir --record`` ran again
at that commit beside the lock folder::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 952 s
   1.9561 % (at most 2.4), 13.7 mV at u_labeler.u_linemem.u_ram1 (62.554, 146.304)
   1.1674 % (at most 2.4), 8.17 mV at delaybuf_111_clk (68.526, 126.36)
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

The ``record`` item of that run wrote nothing, so ``runs/signoff.csv`` holds the whole
run's figures and not the drop.

The other misses, each on the wires of the one routing pass::

   fail setup/func/SS: -0.17571 ns (at least 0), u_labeler.u_alt.cast[2]$_DFF_P_/QN to u_labeler.u_alt.entry_winner[7][7]$_DFF_P_/D; 1596 of 35505 endpoints miss, by 74.15 ns in all
   fail port_skew/func/SS/clk: 0.095506 ns (at most 0.05), u_stream_in.vec_port[39]$_DFF_P_/CLK at 0.4048, mean 0.5003; 258 of 980 port registers over
   fail slew/func/SS: 667 pins over; worst _150391_/A2 0.4384 ns (at most 0.32), _175419_/ENA 0.4379 ns (at most 0.32)
   FAIL  drc          3 of 22 items passed, 2083 s
   fail shorts: 1438 shorts: VDD to VSS to _000050_ to _000056_, ...
   FAIL  routing      3 of 44 items passed, 4931 s

Setup passes at TT and FF and in shift, and hold passes in every mode and corner
(worst 2.5 ps). The routing check lists 31,935 violations, 11,583 of them M2 end-of-line
keep-outs, and the drc deck's markers lie mostly near (78 to 96, 121 to 160) um, in and
beside the label table's fence, as on P15. ``bench``, ``gatesim`` (22 items), ``rtl``,
``equiv``, ``crossings`` (8 items, with ``bist_en`` as a synchronized input), ``power``,
``structure``, ``sdc``, ``constrained``, ``exceptions`` and ``goals`` pass; ``rtl``
rests 56 of 54,427 compare points on random cycles. ``runs/signoff.csv`` holds the run's
figures.

=================================  ======================  ======================
figure                             P15 (release 1.0)       R11
=================================  ======================  ======================
router violations                  879 after five passes   46,047 after one pass
setup at SS                        -415.5 ps               -175.7 ps
hold                               -20.6 ps func FF        passes
port skew at SS                    77.9 ps                 95.5 ps
pins over the slew limit at SS     828                     667
lvs shorts                         83                      1,438
=================================  ======================  ======================

The project's own checks on the final database, in the same hour::

   utilization          pass  53.8% of the core against 54.0% routed
   clock_gating_percent 98.58  pass  (16881 of 17124 flops behind three gate levels, 0 untraced, limit 92% or more)
   slvt_percent 25.56  pass  (28959 of 113295 standard cells, limit 32% or less)
   reset_xsim: PASS (no control output unknown in 200 cycles after reset)
   scan_shift: PASS (16 of 16 chains shift 256 bits, longest 1108 flops)
   power_ratio: FAIL (idle 4.0% against 15%, preview 41.9% against 40%)
   hot_spot: FAIL (the hottest window lies 42.4 um from the keep-out)
   sram_idle: PASS (11 enables inactive in 5972 to 7973 ns)
   view check: pass

The 1,024 new flops change only at the end of a pass, and preview reads 41.9% against
R2's estimate of 41.1% on placement parasitics. Not run: more routing passes, the ECO
through its router, and the static drop at 1.25 times full-load power.
