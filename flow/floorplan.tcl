source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design tradewind

# Tie cells
# Synthesis maps every constant to one tie cell of each kind (hilomap -singleton).
# In P10a the tie-high cell drove 17 set pins and the SRAMs' write masks across
# the core, with a slew of 3.86 ns at SS against 0.32. Each load gets its own tie
# cell here, and placement puts it beside the load.
foreach {cell pin} [concat $tie_high $tie_low] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$pin
}
# The new tie cells stand next to their loads, which are not placed yet, so they
# are left for global placement (placed at the origin, the grid check found
# their rails unconnected).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Area to place
# The core is sized for the routed netlist: the synthesized cells, the growth of
# every flop into its scan twin, a buffer at each port, the tap cells, and the
# growth that repair, the tree and hold buffers bring. P13 measured that growth at
# 16.6% of the scan netlist's cells after the tree (16,882 um2 from 14,478 um2),
# and P10a's route at 22%, with three times P13's hold buffers.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [area_of $twin] - [area_of $master]}]
  }
}
set buffer_area [expr {[llength [$block getBTerms]] * [area_of [$db findMaster $port_buffer]]}]

set tap [$db findMaster $tap_cell]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set tap_width [expr {double([$tap getWidth]) / $dbu}]
set tap_distance 25
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]

# The growth covers scan, tree, hold and timing repair up to the routed database. R10
# measured 15.1% at global route and P15 read 53.5% routed with 17% planned.
set utilization 0.54
set aspect 1.4
set repair_growth 0.155
set placed_area [expr {(1 + $repair_growth) * ($cell_area + $scan_growth) + $buffer_area + $macro_area}]
set core_target [expr {$placed_area / ($utilization - $tap_share)}]

# Outline
# The ratio is exact only at multiples of 1.35 um, a step of 1.9% in area. We take
# instead the first whole number of sites whose height in whole rows gives the core
# and holds the ratio within 0.05%. The core keeps a margin of eight rows on every side.
set margin [expr {8 * $row_height}]
set site_width 0.054
set root [expr {sqrt(pow(2 * $margin * (1 + $aspect), 2) - 4 * $aspect * (4 * $margin * $margin - $core_target))}]
set sites [expr {int(floor((2 * $margin * (1 + $aspect) + $root) / (2 * $aspect) / $site_width))}]
while 1 {
  set die_width [expr {$sites * $site_width}]
  set die_height [expr {round($aspect * $die_width / $row_height) * $row_height}]
  set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  if {$core_area >= $core_target && abs($die_height / $die_width - $aspect) <= 0.0005 * $aspect} break
  incr sites
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {$core_bottom + $core_height / 2}]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Floorplan: cells %.1f, scan growth %.1f, repair %.1f, port buffers %.1f, macros %.1f um2, taps %.2f%% of the core" \
  $cell_area $scan_growth [expr {$repair_growth * ($cell_area + $scan_growth)}] $buffer_area $macro_area [expr {100 * $tap_share}]]

# Macro columns
# Rows beside a macro are cut with a halo and must keep 14 um, so each channel
# between a macro and its neighbour or the core edge is 14 um of rows plus halos.
set halo 1.08
set row_min 14.0
set channel [expr {$row_min + 2 * $halo + 0.108}]

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_column {instances left bottom orientation} {
  global site_width row_height dbu
  set y [snap $bottom $row_height]
  foreach inst $instances {
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [snap $left $site_width] $y]
    set top [expr {double([[$inst getBBox] yMax]) / $dbu}]
    set y [expr {ceil($top / $row_height - 1e-6) * $row_height}]
  }
}

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set eqbanks [macros_of fakeram_256x128]
set resrows [macros_of fakeram7_128x64]
set linemems [macros_of fakeregfile_128x64]
set bank_width [expr {double([[[lindex $eqbanks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $eqbanks 0] getMaster] getHeight]) / $dbu}]
set resrow_width [expr {double([[[lindex $resrows 0] getMaster] getWidth]) / $dbu}]
set resrow_height [expr {double([[[lindex $resrows 0] getMaster] getHeight]) / $dbu}]
set linemem_width [expr {double([[[lindex $linemems 0] getMaster] getWidth]) / $dbu}]
set linemem_height [expr {double([[[lindex $linemems 0] getMaster] getHeight]) / $dbu}]

# Equivalence banks: two columns back to back in the east half, the inner one's
# pins facing west toward the label table and the outer one's east toward the
# east strip, which also holds the output registers. With both facing west (P13)
# the channel between the columns stayed empty, 16 um of rows the table lacked.
set column_bottom [expr {$centre_y - $bank_height}]
set outer_left [expr {$core_left + $core_width - $channel - $bank_width}]
set inner_left [expr {$outer_left - 2 * $halo - $bank_width}]
place_column [lrange $eqbanks 0 1] $inner_left $column_bottom R0
place_column [lrange $eqbanks 2 3] $outer_left $column_bottom MY

# Keep-out and label table zone
# The zone between the line memories and the inner bank column holds the label
# table around the keep-out. It is 4.25 keep-outs wide, so that the table's fence is
# about half as tall as wide rather than 3.5 times (P13: 42.8 x 149.9 um), and the
# merge broadcast spans less of it.
set keepout_size 15.0
set zone_width [expr {4.25 * $keepout_size}]
set zone_left [expr {$inner_left - $zone_width}]
if {abs($zone_left - $centre_x) > 0.15 * $core_width} {
  error [format "line memories would stand %.1f um from the centre" [expr {$zone_left - $centre_x}]]
}

# Line memories: one column at the centre, pins facing east into the zone
set linemem_left [expr {$zone_left - $linemem_width}]
set linemem_bottom [expr {$centre_y - [llength $linemems] * $linemem_height / 2}]
place_column $linemems $linemem_left $linemem_bottom MY

# Residual rows: a column back to back with the line memories, pins facing west
set linemem_placed [expr {double([[[lindex $linemems 0] getBBox] xMin]) / $dbu}]
set resrow_left [expr {floor(($linemem_placed - $resrow_width) / $site_width) * $site_width}]
set resrow_bottom [expr {$centre_y - [llength $resrows] * $resrow_height / 2}]
place_column $resrows $resrow_left $resrow_bottom R0

# Keep-out
# No cells and no wires on M1 to M4, north-east of the centre inside the zone.
# It stands at the zone's east side, with a lane of 5 um of rows to the inner
# bank column, whose pins face west on M4, so that the table's traffic between its
# north and south halves passes it in one wide band to the west.
set bank_lane 5.0
set keepout_left [snap [expr {$inner_left - $halo - $bank_lane - $keepout_size}] $site_width]
if {$keepout_left <= $centre_x} {
  error [format "the keep-out would start %.1f um west of the centre" [expr {$centre_x - $keepout_left}]]
}
set keepout_bottom [snap [expr {$centre_y + 0.05 * $core_height}] $row_height]
set keepout_right [expr {$keepout_left + $keepout_size}]
set keepout_top [expr {$keepout_bottom + $keepout_size}]
set keepout [odb::dbBlockage_create $block [um $keepout_left] [um $keepout_bottom] [um $keepout_right] [um $keepout_top]]
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $name] \
    [um $keepout_left] [um $keepout_bottom] [um $keepout_right] [um $keepout_top]
}

# Rows and taps
# Rows stop two halos north and south of a macro. The grid's M5 straps end about
# 1.6 um short of a macro's edge, so at one halo the last row's outer rail was fed
# only along M1 and M2: in P10a that put VDD's worst static drop, 45.6 mV against
# 19 elsewhere, in the rows south of the line memory and residual row macros.
set row_halo_y [expr {2 * $halo}]
cut_rows -halo_width_x $halo -halo_width_y $row_halo_y -row_min_width $row_min
# The grid's M1 rails stop at the keep-out's obstruction, which also takes the rails
# on its north and south edges. Rows under the keep-out and the one row beyond it on
# either side are cut at its west and east edges, so no cell or tap stands on a
# missing rail (P11's first try put a tap there, PSM-0069).
set cut_bottom [um [expr {$keepout_bottom - $row_height}]]
set cut_top [um [expr {$keepout_top + $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top ||
      [$box xMax] <= [um $keepout_left] || [$box xMin] >= [um $keepout_right]} continue
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {([um $keepout_left] - $row_left) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_w $site $row_left $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_left [expr {$row_left + (([um $keepout_right] - $row_left + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_right - $east_left) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_e $site $east_left $row_y $orient HORIZONTAL $east_sites $step
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $row_halo_y -row_min_width $row_min
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  if {[$box xMax] > [um $keepout_left] && [$box xMin] < [um $keepout_right] &&
      [$box yMax] > [um $keepout_bottom] && [$box yMin] < [um $keepout_top]} {
    odb::dbInst_destroy $inst
  }
}

# Label table region
# The table's registers, the labeller's window and merge pair registers, and every
# gate whose outputs reach only them, form a fence beside the keep-out. Flat
# synthesis keeps names on registers alone, so the gates are found through the
# netlist.
set table_patterns {u_labeler.u_alt.* u_labeler.left_label* u_labeler.above_label* u_labeler.right_label* mg*}
set members {}
foreach pattern $table_patterns {
  foreach inst [get_cells $pattern] {
    dict set members [sta::sta_to_db_inst $inst] 1
  }
}
if {![dict size $members]} {
  error "no label table registers found"
}
set pending [dict keys $members]
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set driver NULL
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || [dict exists $members $driver] || [[$driver getMaster] isBlock]} continue
    set exclusive 1
    foreach output [$driver getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} {
        set exclusive 0
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
          set exclusive 0
        }
      }
    }
    if {$exclusive} {
      dict set members $driver 1
      lappend pending $driver
    }
  }
}

set table_area 0.0
foreach inst [dict keys $members] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    set table_area [expr {$table_area + [area_of [$db findMaster [dict get $scan_twins $master_name]]]}]
  } else {
    set table_area [expr {$table_area + [area_of [$inst getMaster]]}]
  }
}
# The fence ends at the keep-out's east edge, which leaves the bank lane to the
# cells of the statistics unit that drive the inner banks' pins.
set region_left [expr {$zone_left + $halo}]
set region_right $keepout_right
# The region is filled to 50%. At 65% (P08) the table's bins reached 70 to 99%
# once the tree and hold buffers joined them, and detailed routing broke there.
# At 55% (P10a, zone 2.4 keep-outs wide, keep-out in its middle) the traffic
# between the region's halves passed the keep-out in two strips of 9 um on M1 to
# M4: 7,000 of the 17,626 violations left after two routing passes lay in the
# 15 x 25 um under the keep-out, where the table's read multiplexers sat at 57% of
# the area. A region that ended at the keep-out's north edge (P11) kept the traffic
# off it but put half the table south of the line memories: placed slack fell from
# -97 to -362 ps. The region is centred on the keep-out again.
# At 50% (P15) the fence held 60% of cells once routed, with tree, hold and repair
# buffers, and 60 to 70% with 19 to 21 pins per um2 beside the upper line memory,
# where the router's last 879 violations lay. At 45% the routed fence should come
# to the core's 54%.
set table_fill 0.45
set region_height [expr {($table_area / $table_fill + $keepout_size * $keepout_size) / ($region_right - $region_left)}]
if {$region_height > $core_height} {
  error [format "label table needs a region %.1f um tall" $region_height]
}
set region_bottom [snap [expr {max($core_bottom, ($keepout_bottom + $keepout_top - $region_height) / 2)}] $row_height]
set region_top [snap [expr {min($core_bottom + $core_height, $region_bottom + $region_height)}] $row_height]
set region [odb::dbRegion_create $block label_table]
odb::dbBox_create $region [um $region_left] [um $region_bottom] [um $region_right] [um $region_top]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region label_table]
foreach inst [dict keys $members] {
  $group addInst $inst
}
puts [format "Floorplan: label table region %.1f x %.1f um for %d cells, %.1f um2" \
  [expr {$region_right - $region_left}] [expr {$region_top - $region_bottom}] [dict size $members] $table_area]

# Pins
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 7 -min_distance_in_tracks

source flow/picture.tcl
write_picture_boxes $build/floorplan.boxes
write_db $build/floorplan.odb
