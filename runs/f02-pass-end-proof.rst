F02: pass end proofs of the sequencer and the output units
==========================================================

A pass now ends when the map trailer has been accepted at the map port (``trailer_done``,
a registered pulse from ``map_out``) and the model result has been accepted
(``mdl_done``). On that edge (``pass_complete``) ``pass_ctrl`` loads the held model from
``result``, and one ``root_clk`` cycle later ``pass_over`` commits the kept flags. BIST
ends a pass on the same kind of edge but changes neither. A command starts a pass only
while ``map_valid`` and ``mdl_valid`` are low, and both output units offer nothing new
outside a pass.

Run record F01's property ``mdl_seen_only_at_end`` no longer holds by design, because the
result can now be accepted before the trailer, so ``mdl_seen`` is high during such a pass.
The old harness did not build either, since ``pass_ctrl`` has lost ``result_valid`` and
``r12_before.patch`` no longer applies. We replaced the property with five that matter for
the new pass end and retired the ``before_r12`` task.

Set-up
------

``formal/pass_ctrl_formal.sv`` holds ``pass_ctrl``, ``mdl_out`` and ``map_out`` with the
root and output clock gates and the core reset synchronizer, wired as in ``tradewind``.
``map_out`` is instantiated rather than modelled, so ``map_valid``, ``stall_map`` and
``trailer_done`` are its own. The clock, ``bist_en``, ``test_mode``, ``cmd_req``, the
readies and every output of the units left out are free inputs that may change at any
step. A free ``bist_en`` covers the synchronized level that the top level now gives
``pass_ctrl``. Reset and the start of judging are as in F01.

Three assumptions stand for units that are not in the harness, each a rule that those
units keep:

=========  ==============================================================================
unit       assumption
=========  ==============================================================================
labeller   a map group reaches ``map_out`` only in the cycle after an advance, so at most
           one arrives after ``stall_map`` has stopped the pipeline
stats      during a pass nothing follows the trailer, and map groups come before records
solver     ``result_valid`` is low in the ``pass_start`` cycle
=========  ==============================================================================

Without the last one ``mdl_out`` sends in the ``pass_start`` cycle, because its
``stats_seen`` is cleared only on the edge that ends that cycle, and the pass then gets a
second result. The solver hides its result there for this reason.

The properties are judged after every edge of ``clk``, from the state before and after it.
A pass ends on an edge that lowers ``pass_active`` without a reset. It is completed when
its own trailer and its own result were accepted by then, and abandoned otherwise. A
transfer belongs to the running pass when it was put on offer on an edge inside that pass.
``bist_en`` is free in the harness and stands for the synchronized level at the top, so
``pass_live`` is ``pass_active`` without ``bist_en``, as there.

===========================  ==================================================================
property                     statement
===========================  ==================================================================
model_held                   the held model changes only on a completed pass or a pass 1 start
over_once_after_completion   ``pass_over`` is high after an edge exactly when that edge
                             completed a pass, so it lasts one cycle and never follows an
                             abandon
start_with_outputs_idle      a pass never starts while ``map_valid`` or ``mdl_valid`` is high
own_outputs_end_pass         a pass that has not accepted its own trailer and result ends
                             only on BIST, so nothing left by an abandoned pass ends one
no_offer_outside_pass        no map or model transfer is put on offer on an edge outside a
                             pass, nor on one that sees ``bist_en``
===========================  ==================================================================

The proof also covers the units' own assertions: ``quiet_start``,
``start_with_acknowledge``, ``no_start_for_stale_request`` and ``progress_step_complete``
in ``pass_ctrl``, and ``no_overflow`` in ``map_out``.

``formal/pass_ctrl.sby`` has a ``proof`` task (ABC's PDR, unbounded), a ``cover`` task
(BMC to 60 steps) and one BMC task to 60 steps for each bad input in
``formal/bad_inputs/``. ``formal/prove.sh`` applies each patch to a copy of the three
units and passes only if the proof and the covers pass and each bad input fails on its
own property. A bad-input task keeps only that property, so another one that fails first
cannot hide it.

Results
-------

``taskset -c 9,10 make formal`` at the commit of this record, beside a placement on other
cores, took about 2 min 30 s::

   [pass_ctrl_proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:56 (116)
   [pass_ctrl_proof] DONE (PASS, rc=0)
   [pass_ctrl_cover] summary:   reached cover statement pass_ctrl_formal.completed_after_offer_left ... step 37
   [pass_ctrl_cover] DONE (PASS, rc=0)
   [pass_ctrl_bad_start_ignores_model] summary:   failed assertion pass_ctrl_formal.own_outputs_end_pass ... step 35
   formal: PASS (properties proved, covers reached, and each property refuted on its bad input)

PDR proved all ten outputs, the last in frame 22 (114.6 s). The covers show that the properties are not vacuous:

==============================  ==========================================================  ====
cover                           trace                                                       step
==============================  ==========================================================  ====
start_held_by_offer             a waiting command held back by an output still on offer     23
pass_completed                  a pass completes                                            29
model_taken                     a completed pass changes the held model                     29
completed_after_offer_left      a pass completes after an abandon that left a transfer on   37
                                offer
==============================  ==========================================================  ====

Each property fails on a small patch of the RTL:

=============================  ====================================================  ============================  ====  ====
patch                          change                                                fails                         step  time
=============================  ====================================================  ============================  ====  ====
model_on_abandon               the model is loaded on every pass end                 model_held                    21    4 s
over_on_abandon                ``pass_over`` follows every pass end                  over_once_after_completion    21    2 s
over_without_root_hold         ``root_hold`` loses its ``pass_complete`` term        over_once_after_completion    31    5 s
start_ignores_map              the start no longer waits for ``map_valid`` low       start_with_outputs_idle       25    3 s
start_ignores_model            the start no longer waits for ``mdl_valid`` low       own_outputs_end_pass          35    6 s
send_outside_pass              ``mdl_out`` sends whatever the pass state             no_offer_outside_pass         15    2 s
=============================  ====================================================  ============================  ====  ====

Without the ``root_hold`` term the root gate closes after a completed pass, and
``pass_over`` stays high until some other enable opens it again, so the kept flags would be
committed at an arbitrary later edge. The ``start_ignores_model`` trace is review row
R12's case. BIST abandons a pass whose result is on offer, the next command starts, the
result is accepted on the start edge and its done pulse in the ``pass_start`` cycle counts
as the new pass's result. The new pass then ends on its trailer alone.

The before_r12 task
-------------------

R12 ignored a model done pulse in the ``pass_start`` cycle (the ``!pass_start`` term in
``mdl_seen_next``, commit 5c9b29a), and ``mdl_out`` had the same term in its ``mdl_done``.
Both terms are gone, so the patch that removed R12's term would now leave the code as it
is. They would not matter if put back either, since a
pass now starts only with ``mdl_valid`` low and ``quiet_start`` is proved, so no done pulse
reaches a ``pass_start`` cycle. No property can tell the code with and without them apart,
and a check that cannot fail was not kept. The task and ``formal/r12_before.patch`` are
removed, and R12's case is covered by ``own_outputs_end_pass`` on the
``start_ignores_model`` patch.

Not covered
-----------

The kept flags themselves, the solver, ``stats``, the labeller and the ring node are not in
the harness. The proof rests on PDR alone: k-induction with ``smtbmc`` to depth 24 did not
converge. The check is zero-delay and says nothing about the timing of the ``bist_en``
synchronizer. The formal run is not part of CI and not part of sign-off.

The unit bench ``tests/unit/run_ctrl.sh`` has stand-ins for the new ports and checks the
same rules in simulation. It passes with seeds 1 to 8 and fails on each ``pass_ctrl``
patch above.
