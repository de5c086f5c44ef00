P09: a registered line-memory read ahead of the table (not adopted)
===================================================================

P06's worst path ran from the line memory's read data, through the forward mux,
into the table's 64-entry loser lookup and on to the queue. P09 puts the read word in a
register of its own ahead of the lookup, with a fifth queue slot, on the RTL and flow of
commit f7b21a5 otherwise (the change is ``p09-registered-read.patch`` beside this
record). On the unit script the labeller went from +74 to +110 ps, at 39,304 cells
against 37,695, and frames of one to five groups a row take one more cycle a row (the
bench's five-group ``chain`` case goes from 952 to 888 permille). The workload stays at
999.

=====================  ===========  ===========
worst slack, ps        P08          P09
=====================  ===========  ===========
before repair          -223         -751
after repair           -69          -349
  table                -69          -349
  labeller             -61          -348
  stats                -58          -248
TNS after repair, ns   -27          -318
=====================  ===========  ===========

The lookup path is gone from the top of the list, but another table path took its
place, the merge pair's loser selected from its reference labels and broadcast to all
64 entries::

   u_labeler.pair_loser[17]  ->  u_labeler.u_alt.queue[361]   -349.4 ps
     wire30606 (BUFx16f)  94 ps
     _121589_ (XNOR2x2)  123 ps
     _126694_ (AO222x2)   89 ps

Placements of nearly the same loop logic have now read -223 (P08), -289 (P05), -751
(P09) and -777 (P06) ps before repair, so the loop's slack is set more by where the
placer puts the table's 64 entries than by the last RTL change. P09 does not show
that the registered read gains anything at placement, and it costs the narrow-frame
rate, so it was not adopted. What the runs do show is that the broadcast wires across
a fence 148 um tall cost 90 to 145 ps a stage. The next step is a compact table
(P07's square fence, with room kept for stats), the merge pair's labels registered as
values beside their selections so that the broadcast starts from flops, and then the
registered read again.
