F01: proof of the pass sequencer's mdl_seen invariant
=====================================================

``pass_ctrl`` ends a pass on the edge where both ``stats_seen_next`` and
``mdl_seen_next`` are high. Since review row R12 (commit 5c9b29a) a model done pulse in
the ``pass_start`` cycle is ignored, and we expected that the model result of a pass can
then only arrive after its statistics, so ``mdl_seen`` is set only on the edge that ends
the pass and is never high while ``pass_active`` is. That is what makes the surviving
mutant "``mdl_seen`` stuck at 0" harmless: ``mdl_seen`` is read only through
``pass_end``, which also needs ``pass_active``. The claim had been checked only with a
scratch proof, so the proof now lives in ``formal/`` and runs with ``make formal``.

Set-up
------

``formal/pass_ctrl_formal.sv`` holds ``pass_ctrl`` and ``mdl_out`` with the root and
output clock gates and the core reset synchronizer, wired as in ``tradewind``. Every
other unit is left out, and its outputs (``stats_done``, ``result_valid``,
``label_done``, the stream flops, ``bist_en``, ``cmd_req``, ``test_mode``,
``mdl_ready`` and the rest) are free inputs that may change at any step. The clock is
free as well. With ``multiclock on`` the gated clocks come from the kit's clock gate
model in ``tests/unit/``, so a unit sees exactly the edges that its gate lets through.
A free reset request asserts the core reset at once and holds it for four edges of
``clk`` after the request falls. That is shorter than the specification's 40 ns, so it
covers every reset that the specification allows, at any point of a pass. Every flop
starts at any value, and the property is judged from the end of the first reset:

.. code-block:: systemverilog

   mdl_seen_only_at_end : assert (!(pass_active && u_pass_ctrl.mdl_seen));

``formal/pass_ctrl.sby`` has three tasks. ``proof`` runs ABC's PDR, an unbounded
proof. ``cover`` asks for a trace in which ``mdl_seen`` is set, which shows that the
property does not hold only because the model's done pulse never reaches the
sequencer. ``before_r12`` runs a 40-step BMC on a copy of ``pass_ctrl.sv`` with
``formal/r12_before.patch`` applied, which restores the done-pulse term of commit
5c9b29a's parent.
``formal/prove.sh`` makes the copy, runs the three tasks, and passes only if the proof
and the cover pass and the old code fails on this property. An undecided or timed-out
task (900 s in the .sby file, 1,200 s around sby) is a fail.

Result
------

With ``pass_ctrl.sv`` and ``mdl_out.sv`` as they stand since commit 5c9b29a,
``make formal`` takes under 4 s::

   [pass_ctrl_proof] engine_0: Proved output 0 in frame 2 (converged).
   [pass_ctrl_proof] summary: engine_0 (abc pdr) returned PASS
   [pass_ctrl_proof] DONE (PASS, rc=0)
   [pass_ctrl_cover] summary:   reached cover statement pass_ctrl_formal.pass_ended_by_model at pass_ctrl_formal.sv:123.7-123.58 step 29
   [pass_ctrl_cover] DONE (PASS, rc=0)
   [pass_ctrl_before_r12] summary:   failed assertion pass_ctrl_formal.mdl_seen_only_at_end at pass_ctrl_formal.sv:116.7-116.78 step 21
   [pass_ctrl_before_r12] DONE (FAIL, rc=2)
   formal: PASS (mdl_seen_only_at_end proved, reached by cover, and refuted before the R12 fix)

==========================  ========================  ====================
code                        property                  cover
==========================  ========================  ====================
before R12 (patched copy)   fails at step 21          not run
after R12 (rtl/)            proved (PDR, unbounded)   reached at step 29
==========================  ========================  ====================

The counterexample on the old code is R12's case with the free neighbours in place of
BIST. ``mdl_out`` holds a result on offer (``mdl_valid`` and ``sent`` high) when a
command starts a pass, ``mdl_ready`` is high in the ``start_pass`` cycle, and the done
pulse of that transfer shows in the ``pass_start`` cycle. The old term sets ``mdl_seen``
two edges later while ``pass_active`` is high and ``stats_seen`` is low, so the pass would
end on its first statistics done pulse without a result of its own.

Output 0 is the property above. Outputs 1 to 3 are ``pass_ctrl``'s own three
assertions, which the same run also proves.

Not covered
-----------

The proof holds for ``pass_ctrl`` and ``mdl_out`` against any behaviour of the other
units, so it does not depend on how ``stats`` and the solver order their pulses. It
does not cover the ring node's side of the command handshake (``cmd_req`` is free) and
it proves the invariant, not the mutant's equivalence itself: that follows from the
invariant because ``mdl_seen`` has no other reader than ``mdl_seen_next`` and the
``progress_step_complete`` assertion. The formal run is not part of CI and not part of
sign-off.

Retired
-------

Since the pass ends on the accepted trailer, the result can be accepted first, and the
property no longer holds by design. Run record F02 has the proofs that replace it, and
says why the ``before_r12`` task was retired.
