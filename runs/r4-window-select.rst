R4: the stall selects the prepared window at the end
=====================================================

Run record R3 found the labeller's worst path at global route (-167.2 ps on R3, the same
kind on R2 at -125.9 ps after the tree's repair) running from ``stall_kept`` through 36
cells to ``u_labeler.window_touch``, with 1,010.6 ps of data. The stall decides which
group is labelled next (``adv && lb_valid``): the arriving one, whose shape is
``shape_of(lb_lanes)``, or the one held in ``group``. The RTL selected the shape and the
row start first and then worked out, from them, which window labels each segment touches
and how the segments link (``next_present``, ``next_window_sink``, ``next_touch``,
``next_linked``), so the stall's broadcast stood at the head of that logic.

The change (``runs/r4-window-select.patch``, after RTL freeze, with this record and R3
as its reason) prepares both groups in full, by one function called twice,
and lets the stall select between the two results at the end, ahead of the registers that
the prepared window loads. The selection of ``next_row_zero`` for the stall register stays
as it was. Nothing else changes; both results are pure functions of the same inputs, so
the registers load what they loaded before.

Checks
------

- The labeller's unit bench passes for seeds 1 and 2 without stalls and seed 3 with 20%
  stalls and bubbles (``tests/unit/run_labeler.sh``).
- ``signoff run signoff/tradewind.toml --only lock,design,bench,coverage,mutants -j 8`` on
  the branch's checkout (outside the project folder, so ``lock`` is not applicable):
  design 14 of 14, bench 14 of 14 (64 s), coverage lines 99.272% and branches 97.919%,
  mutants 26 of 30 (2 proved equivalent) and 19 of 20 in control logic, with the same
  survivors as main (3, 7, 19 and 29, and 95 in control logic); 398 s for the mutants.
- Synthesis: 97,669 cells (main 97,497), 16,099 flops (16,098), 13,323.0 um2 of cells
  (13,307.7). The flop more is ``u_labeler.group[123]``, a bit of the held shape that
  main's synthesis does not keep; why was not read.

Layout
------

R4 takes the changed RTL from synthesis through main's flow (commit da054f2, the flow of
R2) to the tree stage, on cores pinned beside CI's run. SS, placement parasitics:

=====================================  ====================  ====================
figure                                 R2                    R4
=====================================  ====================  ====================
placed, before repair                  -656.3 ps, -1,104 ns  -678.2 ps, -963 ns
placed, after repair (6 calls)         -7.2 ps, -0.03 ns     -2.6 ps, -0.003 ns
cell area placed                       22,675 um2            22,720 um2
after the tree, before repair          -313.2 ps, -127.6 ns  -220.9 ps, -98.5 ns
after useful skew, before repair       -176.1 ps, -117.2 ns  -196.0 ps, -76.0 ns
after the tree's setup repair          -132.1 ps             -117.5 ps
after the tree's repair                -130.1 ps, -96.7 ns   not reached
port registers off the mean            49.4 ps               60.6 ps
=====================================  ====================  ====================

After useful skew the labeller's endpoints stand at -89.9 ps (TNS -11.4 ns) and the
table's at -81.1 ps (TNS -25.6 ns), and the worst endpoint is one of the top's
(-196.0 ps); at the same point R2 had its labeller at -128.6 ps (-24.1 ns) and its table
at -117.0 ps (-49.5 ns). After the tree's setup repair
the worst endpoint is a clock gate's enable (``_173356_/ENA``). The stage's first hold
repair did not converge, and the stage was stopped by hand: from about its 2,500th
iteration to its 2,870th the worst hold slack stayed at -34.4 ps on
``g_lane[0].u_lane.model[27]``'s scan input and the total at -671.9 ps, while its
buffers rose from 1,086 to 1,405 (R2's ended at +15.0 ps with 1,322 buffers). Why that
endpoint does not move was not read. So R4 has no finished tree stage and no global
route.

So the change takes 14.6 ps off the worst slack after the tree's setup repair and a third
of the TNS after useful skew (-117.2 to -76.0 ns), and moves the worst endpoints out of
the labeller. It does
not close setup: the top's registers and the clock gate enables remain.

What was not run: ``equiv``, ``rtl`` and ``gatesim`` (sign-off runs them on a final
database only), and any layout past the tree's setup repair. The change is not merged:
after freeze it should go in on a global-route result and a CI run, which this stop
could not fit.
