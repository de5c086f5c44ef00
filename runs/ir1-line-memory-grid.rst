IR1: a denser grid over the line memories
=========================================

Sign-off's ``ir`` check on P15's routed database failed on VDD beside the upper line
memory, while VSS passed::

   fail drop/VDD: 2.567 % (at most 2.4), 18 mV at u_labeler.u_linemem.u_ram1 (65.416, 145.776)
   pass drop/VSS: 1.4343 % (at most 2.4), 10 mV at u_labeler.u_linemem.u_ram0 (65.416, 111.6)

IR1 changes the grid stage only. Its figures come from sign-off itself on copies of
P15's routed database, and from the grid stage run alone on P15's floorplan database.

Cause
-----

Sign-off's ``ir`` draws 6.31 mW from each line memory (the fakeregfile Liberty's
5.51 mW plus the specification's 0.8 mW for a 128x64 macro), 9.0 mA from VDD on an
8.36 x 33.6 um footprint, and it feeds that current into the middle of the memory's
M4 bars (x 65.416). To see where the drop builds up, we solved the resistor network
that sign-off's own script builds for VDD (``write_pg_spice`` in place of
``analyze_power_grid``) and read the mean drop of the nodes over u_ram1 on each layer.
That solve gives 18.18 mV at u_ram1, against sign-off's 17.97 mV:

=====  ==========  =====================================================================
layer  drop (mV)   path
=====  ==========  =====================================================================
M9     10.05       bump columns at x 41.8 and 91.8, 23 to 26 um away
M8     10.53
M7     10.96       VDD straps at x 58.2 and 69.0, 3.6 to 7.2 um from the bars' middle
M6     13.99       0.288 um straps carry the current sideways from M7 to the M5 straps
M5     16.68       two 0.12 um VDD straps (x 64.4 and 67.1), V5 only where M6 crosses
M4     17.69       bars reached through 86 V4 vias
pin    18.18
=====  ==========  =====================================================================

About 10.5 mV is the bump mesh on M8 and M9, which the line memories share with the
residual-row SRAMs beside them (each 3.64 mW). The other 7.7 mV lies between M7 and
the bars, and most of it is in two thin places: 3 mV across M6, because no M7 strap
runs over the memory's middle, and 2.7 mV down the two M5 straps, which cross M6
only every 5.4 um.

Change
------

``flow/pdn.tcl`` now does two things, both found by query from the line memories'
placement:

- The M7 pattern keeps its width, spacing and 10.8 um pitch, but its offset puts a
  VDD strap over the line memories' middle (x 65.14 to 65.69, VSS at 64.06 to 64.60).
  Before, the pair nearest the middle stood at 67.69 to 69.32.
- The line memories get their own macro grid, with M5 pairs at 1.35 um in place of
  2.7 um, five pairs (x 62.46 to 68.18) with one VDD strap on the bars' middle, under
  the M7 strap. The other SRAMs keep the 2.7 um grid.

Other choices were tried with the same network solve on P15's database (18.18 mV
before):

=============================================================  ============
variant                                                        u_ram1 (mV)
=============================================================  ============
M5 at 1.35 um over the line memories                           15.79
M5 and M7 macro straps at 2.7 um (the core's M7 is cut there)  17.38
M5 at 1.35 um, M6 and M7 macro straps at 2.7 um                17.46
M7 shifted, M5 at 2.7 um                                       16.19
M7 shifted, M5 at 1.35 um (close to the change)                14.63
core M7 at 5.4 um everywhere, M5 at 1.35 um                    12.91
=============================================================  ============

A macro grid on M6 or M7 cuts the core's straps on that layer over the macro, which
removes more than it adds, because those straps also carry current past the
memories. Halving the M7 pitch everywhere gains the most, but it doubles the M7
that the grid takes across the whole die.

Routing room
------------

M6 does not change. Over each line memory, M7 still has one strap pair, as before.
Across the die the pattern now fits 16 pairs where it fitted 17: the first pair
starts at x 10.06 (2.89 before) and the last ends at 173.69 (177.32 before), so M7
gains room along both core edges. M5 over the
line memories goes from two pairs to five. A pair with its spacing blocks about 8 of
the 174 M5 tracks across the 8.36 um width, so the grid takes about 40 tracks (23%)
where it took 16 (9%). P15's signals used 20% of the M5 track length over the two
memories (17% of M7 and 19% of M6). The five pairs end at least 1.2 um short of
both macro edges, so the pins on the east edge keep their access.

Results
-------

The trial database is P15's ``final.odb`` with its supply wires removed and the
grid rebuilt by the grid commands of ``flow/pdn.tcl`` (pdngen on the routed
database). Rebuilt with the unchanged script, that database has the same 123,216
supply shapes as P15's, shape for shape. Both runs are ``signoff run
signoff/tradewind.toml --only ir -j 2`` from this branch's worktree.

========  ========================  ============================  ============================
run       database                  VDD                           VSS
========  ========================  ============================  ============================
P15 copy  P15's ``final.odb``       2.567%, 18 mV at u_ram1       1.434%, 10 mV at u_ram0
IR1       grid rebuilt (this grid)  2.028%, 14.2 mV at u_ram1     1.214%, 8.5 mV at u_resrow1
========  ========================  ============================  ============================

The copy of P15 gives P15's own figures, and the trial passes both rails::

   FAIL  ir           1 of 2 items passed, 1303 s
           fail drop/VDD: 2.567 % (at most 2.4), 18 mV at u_labeler.u_linemem.u_ram1 (65.416, 145.776)

   PASS  ir           2 of 2 items passed, 1140 s
   pass drop/VDD 2.0279 % (at most 2.4), 14.2 mV at u_labeler.u_linemem.u_ram1 (65.416, 145.776)
   pass drop/VSS 1.2136 % (at most 2.4), 8.5 mV at u_nbhd.u_resrow1.u_ram (52.856, 128.448)

Both runs read the same power (73.2 mW in the ``ir`` log). The upper residual-row
SRAM is now close behind the line memories, at 13.4 mV, so a further gain on VDD
needs the bump mesh or the residual rows' grid as well.

The new straps are drawn over P15's signal wires, so the trial database has shorts
between them and signals on M5 and M7. They do not change a static IR figure, which
counts supply shapes only, but the trial database is not a layout to build on.

The grid stage alone (``make pdn`` on P15's ``floorplan.odb`` and its stamps) built
both macro grids, found every supply pin connected, and passed ``check_power_grid``
on both nets. Its 123,673 supply shapes are those of the trial database, shape for
shape, so the routed trial measured the grid that the flow builds. Its 432 PDN-0110 warnings (no V4 at x 165.08, the east edge of the
mirrored statistics banks) are the same as P15's. The smallest spacing between
supply via cuts is the same as in P15's grid on every layer: 34 nm on V4 and V5
(the kit's deck asks for 33 nm), 46 nm on V6 and V7 (45 nm on V6), and 74 nm on V8.

Not checked
-----------

- DRC and LVS of the new straps and vias against real routing. That needs a routed
  run with this grid.
- Routability: whether detailed routing over the line memories and through the
  shifted M7 pattern stays as clean as P15's.
- The drop at 1.25 times full-load power.
- Timing is not affected by the grid in this trial, since no cell or signal wire
  changed, and was not run.
