source flow/load.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap phase
# The bumps lie on a 50 um pitch per rail with a VDD bump at the die's centre
# (flow/sources.tcl). The M8 and M9 straps repeat every 12.5 um from that point,
# so a 16 um pad of either rail covers straps of its own net.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set strap_pitch 12.5
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set vdd_x [expr {$die_width / 2}]
set vdd_y [expr {$die_height / 2}]

# Line memory column
# The line memories draw the most supply current per area of any macro, and
# sign-off feeds each at the middle of its M4 bars. The M7 pattern is shifted so
# that a VDD strap runs over that line, with its VSS partner on the west (the
# pair starts with VSS at the offset). Both memories stand in one column.
set linemem_master [[ord::get_db] findMaster fakeregfile_128x64]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $linemem_master} {
    set linemem_box [$inst getBBox]
  }
}
set linemem_centre [expr {double([$linemem_box xMin] + [$linemem_box xMax]) / 2 / $dbu}]
set m7_offset [expr {fmod($linemem_centre - 2 * 0.544 - $core_left, 10.8)}]

# Standard cell grid
# Rails on M1 and M2, then straps that widen toward the top. M5 to M7 also carry
# signals, so their straps stay narrow. M8 and M9 carry the supplies alone.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $m7_offset
set m8_offset [expr {fmod($vdd_y - $core_bottom, $strap_pitch)}]
set m9_offset [expr {fmod($vdd_x - $core_left, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between wide straps get explicit cut pitches, because the generated arrays
# break the V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# The macros' supply pins are M4 bars across their width, reached from M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The line memories get M5 pairs at half the pitch, with one VDD strap on the
# middle of the bars under the M7 strap. Five pairs keep both macro edges, and
# so the signal pins, at least 1.2 um clear.
set linemem_width [expr {double([$linemem_box getDX]) / $dbu}]
set linemem_m5_offset [expr {fmod($linemem_width / 2 - (0.12 + 0.072), 1.35)}]
define_pdn_grid -name linemem -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid linemem -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset $linemem_m5_offset \
  -number_of_straps 5
add_pdn_connect -grid linemem -layers {M4 M5}
add_pdn_connect -grid linemem -layers {M5 M6}

pdngen

# Grid checks
# M8 and M9 need a resistance before the power grid can be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are not connected"
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build/pdn.odb
