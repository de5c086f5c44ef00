P17 and P18: the table's fence and the placer's padding, judged at placement
============================================================================

The router's last 879 violations in P15 lay in the label table's fence beside the upper
line memory. ``make density`` on P15's routed database puts the densest bins there
(5 um bins, signal pins per um2 and cell area)::

   densest bins by pins: pins/um2, area %, centre
     21.4    65%  (82.5, 147.5)
     20.4    63%  (77.5, 152.5)
     19.9    51%  (87.5, 147.5)

The rest of the zone holds 15 to 18 pins per um2. The fence was filled to 50% for global
placement, but once routed it held 60% of cells (3,722 um2 of 6,194 um2, tree, hold and
repair buffers included), and 60 to 70% in those bins. P17 and P18 take P13's synthesized
netlist through placement only, on three cores beside P16's detailed route, because a
global route beside it would not fit in memory.

P17: a wider zone and a fuller fence
------------------------------------

P17 widens the table's zone from 4.0 to 4.25 keep-outs and fills the fence to 45%, which
gives a fence of 56.6 x 125.6 um in place of 52.8 x 121.5 um (branch ``fp-p17``,
commit 2e44465). Its placement reached 0.0 ps at SS after six repair calls, against
-33.7 ps after five in P15, but the densest bins barely changed (placed databases)::

   run   densest bins by pins (pins/um2, area, centre)
   P15   21.4 64% (82.5, 147.5)   19.9 51% (87.5, 147.5)   19.9 50% (77.5, 142.5)
   P17   20.5 56% (72.5, 127.5)   20.5 52% (77.5, 127.5)   19.6 50% (82.5, 142.5)

The placer pulls the table's cells west toward the line memories, which they read, and
packs them to its target density of 0.60 there. The extra room stays empty north of the
keep-out (0 to 15% of the bins between x 108 and 122 um, y 140 to 185 um), as the layout
picture ``runs/p17_place.png`` shows. A larger fence does not lower the peak. The placed
slack may owe as much to the run-to-run spread of placement's repair calls as to the
zone.

P18: one site of padding in global placement
--------------------------------------------

P18 is P17 with every cell padded by one site (0.054 um) on its right in both global
placement calls (``global_placement -pad_right 1``, branch ``fp-p18``, commit 1f15430).
The target density stays 0.60, so small cells, which carry the most pins per area, take
the largest share of the room. Over the whole core (placed databases, 5 um bins)::

   run   bins over 19 pins/um2   over 18   densest five              global placement   placed
   P15   21                      67        21.6 21.4 20.8 20.4 19.9  2,316 s (6 cores)  -33.7 ps
   P17   19                      62        21.2 20.8 20.5 20.5 20.5  3,827 s (3 cores)    0.0 ps
   P18    3                      10        19.2 19.2 19.1 19.0 18.9  2,875 s (3 cores)  -21.1 ps

P18's placement needed six repair calls (-128.1 ps after the first) and ended at
-21.1 ps, inside the placement bar of 5% of the period. The fence now fills north of the
keep-out as well (``runs/p18_place.png``). ``make check-floorplan`` passes on P18's
placed database (50.1% against 50.5% placed, keep-out, pins, macros, layers, 16 chains).

Both changes are in the flow from commit 70fffb4. Whether the router converges on them
is not known: no global or detailed route has been run on P17 or P18, and the next full
run (from synthesis, with the grid of run IR1) is the first to route them.
