P07: square fences for the table and the labeller (not adopted)
================================================================

P06 left the table's lookup and the labeller's label choice as the worst paths, with
five buffer stages of wire across a fence 33.8 x 148.2 um and the labeller's cells
spread in the south west. P07 tried a wider zone on the RTL of commit 26b6ca9: the
line-memory and residual-row columns moved 30 um west, the zone grew from 2.4 to 4.4
keep-outs (66 um), the table got a fence of 63.8 x 78.0 um around the keep-out and the
labeller a fence of its own, 63.8 x 28.1 um, below it. The keep-out kept its place.
P08 is the same RTL with the committed floorplan, so the two compare the floorplans.

=====================  ===========  ===========
worst slack, ps        P08          P07
=====================  ===========  ===========
before repair          -223         -262
  table                -223         -155
  labeller             -196         -153
  stats                -95          -262
after repair           -69          -97
  table                -69          -73
  labeller             -61          -72
  stats                -58          -97
TNS after repair, ns   -27          -47
=====================  ===========  ===========

The square fences took 45 to 70 ps off the table and the labeller before repair,
but the stats cells that had filled the zone's east side were pushed out, and after
repair the table and labeller came out level with P08 while stats lost 39 ps. The
floorplan change was therefore not committed. The fences' gain before repair says
that the loop's wires are worth shortening, and the next attempt should keep room for
stats in front of the bank columns.
