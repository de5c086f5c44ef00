# Abstract of the final database for chip integration
source flow/platform.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
read_db $build/final.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock pins
foreach name {clk ring_clk} {
  [$block findBTerm $name] setSigType CLOCK
}

# Supply pins
# write_abstract_lef turns the whole grid of each supply, rails and vias included,
# into pin shapes. The chip joins the block only at the M8 and M9 straps under its
# bumps, so in this session's copy of the database those straps become the supply
# pins and the rest of the grid is removed. The database is never written back.
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $use
  $bterm setIoType INOUT
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M8 M9}} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
    odb::dbSWire_destroy $swire
  }
  if {!$straps} {
    error "$net_name has no strap on M8 or M9"
  }
  puts "Abstract: $net_name pins on $straps straps"
}

# Obstructions
# With the grid gone, M8 and M9 hold only the supply pins, so the abstract
# obstructs M1 to M7 over the whole block and leaves M8 and M9 open.
set lef $views/tradewind.lef
write_abstract_lef -bloat_occupied_layers $lef

# Keep-out
# Its M1 to M4 obstruction lies inside the whole-layer rectangles. It is written
# again as rectangles of its own, so that the chip's flow can find the keep-out
# where the thermal sensor goes.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {$name ni {M1 M2 M3 M4}} continue
  append keepout [format "    LAYER %s ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
if {$keepout eq ""} {
  error "no keep-out obstruction on M1 to M4"
}
set file [open $lef r]
set text [read $file]
close $file
if {![regsub "\n  OBS\n" $text "\n  OBS\n$keepout" text]} {
  error "no OBS section in $lef"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
