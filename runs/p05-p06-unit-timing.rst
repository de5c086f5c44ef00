P05 and P06: placement after the unit timing work
=================================================

Both runs take the flow of commit 0a9797c through legal placement. P05 uses the RTL
of commit b6aacbf: the table's free logic from flops, split adders in stats, the
sliced solver, kept's one-hot lookup and the ring-domain gates. P06 adds the
labeller's late merge-pair links (commit 0678c72) and the placement stage's setup
repair from the new flow scripts.

.. image:: p06_place.png
   :width: 45%

=====================  ==========  ==========  ==========
figure                 P04         P05         P06
=====================  ==========  ==========  ==========
synthesized cells      90,076      95,620      96,011
WNS before repair ps   -718        -289        -777
TNS before repair ns   -593        -225        -452
WNS after repair ps    not run     not run     -472
TNS after repair ns    not run     not run     -351
clock gating share     89.9%       not run     97.9%
SLVT cells             8.3%        not run     13.3%
=====================  ==========  ==========  ==========

P06 by unit after repair, worst slack in ps: table -472, labeller -472, stats -243,
top-level merge pair -203, kept -104, lsq -61, solver -55, mbist -15; the lanes,
nbhd, stream_in, map_out, mdl_out, pass_ctrl and ring node meet.

The units that were worked on the unit script now sit within about 250 ps, and most
meet. The table and labeller moved from -289 in P05 to -777 in P06 on RTL that was
faster on the unit script (+74 against -45 ps). P06's worst path reads the table's
lookup of the incoming line-memory word::

   u_labeler.u_linemem.forward_q  ->  u_labeler.u_alt.queue[242]   -471.9 ps
     wire31427 (BUFx16f)   55 ps
     place24090 (BUFx12f) 113 ps
     place24086 (BUFx6f)   44 ps
     _133210_ (OA22x2)    146 ps
     place21519 (BUFx12f) 135 ps

Five buffer stages carry the label and the 64 match lines across the table's
fence, which was 33.8 x 148.2 um, and the labeller's own cells landed in the south
west, away from the window registers that its label choice reads. The gap between
P05 and P06 is placement of the same kind of path, not logic depth. The next run
(P07) gives the table a square fence beside the keep-out and the labeller a fence
of its own just below it.

The gating check passes on P06 with 97.9% of flops behind three gate levels
(ring domain 97.8%), and SLVT is 13.3% of cells. Not run: the clock tree, routing
and hold.
