# Floorplan and scan targets on a placed database: CHECK_DB=build/flow/place.odb openroad -exit scripts/check_floorplan.tcl
source flow/platform.tcl
read_db $::env(CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc result {name ok detail} {
  global failures
  puts [format "%-20s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    lappend failures $name
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Utilization: cells, taps and macros over the core, 54% within two points once
# routed. A database without signal wires is held to 3.5 points less, the growth
# that P15 measured from placement (50.0%) to global route (54.0%).
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set target [expr {$routed ? 54.0 : 50.5}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - $target) <= 2.0}] \
  [format "%.1f%% of the core against %.1f%% %s" $utilization $target [expr {$routed ? "routed" : "placed"}]]

# Outline: west and east edges 1.4 times the others
set aspect [expr {double([$die dy]) / [$die dx]}]
result outline [expr {abs($aspect - 1.4) < 0.001}] [format "%.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# Keep-out: one 15 x 15 um hard blockage north-east of the centre, M1 to M4 obstructed, no cell
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
set detail "[llength $keepouts] hard blockages"
set ok [expr {[llength $keepouts] == 1}]
if {$ok} {
  set box [lindex $keepouts 0]
  set ok [expr {abs([um [$box getDX]] - 15) < 0.01 && abs([um [$box getDY]] - 15) < 0.01}]
  set offset_x [um [expr {([$box xMin] + [$box xMax]) / 2 - $centre_x}]]
  set offset_y [um [expr {([$box yMin] + [$box yMax]) / 2 - $centre_y}]]
  set ok [expr {$ok && $offset_x > 0 && $offset_y > 0}]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  foreach name {M1 M2 M3 M4} {
    if {$name ni $layers} {
      set ok 0
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $box]} {
      incr intruders
    }
  }
  set ok [expr {$ok && $intruders == 0}]
  set detail [format "%.2f x %.2f um at %+.1f, %+.1f um from the centre, obstructed on %s, %d cells inside" \
    [um [$box getDX]] [um [$box getDY]] $offset_x $offset_y [join [lsort -unique $layers] " "] $intruders]
}
result keep-out $ok $detail

# Pin sides and layers
set sides {
  left M4 {clk rst_n vec_* rdb_*}
  right M4 {map_* mdl_*}
  top M5 {ring_*}
  bottom M5 {scan_* test_mode bist_*}
}
set wrong {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set expected ""
  foreach {side layer patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $side $layer]
      }
    }
  }
  set box [$port getBBox]
  set pin_layer ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set pin_layer [[$shape getTechLayer] getName]
    }
  }
  set actual ""
  if {[$box xMin] == [$die xMin]} { set actual left }
  if {[$box xMax] == [$die xMax]} { set actual right }
  if {[$box yMax] == [$die yMax]} { set actual top }
  if {[$box yMin] == [$die yMin]} { set actual bottom }
  if {$expected eq "" || [list $actual $pin_layer] ne $expected} {
    lappend wrong "$name on $actual $pin_layer"
  }
}
result pin-sides [expr {![llength $wrong]}] "[llength [$block getBTerms]] ports, [llength $wrong] misplaced [lrange $wrong 0 4]"

# Macros: legal, and placed and facing as the data flow wants
# The outer bank column faces east, toward the east strip
set expected_orientation {fakeram_256x128 R0 fakeram7_128x64 R0 fakeregfile_128x64 MY}
set outer_banks {u_stats.u_eqbank2.u_ram u_stats.u_eqbank3.u_ram}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set orientation [dict get $expected_orientation $master]
  if {[lsearch -exact $outer_banks [$inst getName]] >= 0} {
    set orientation MY
  }
  if {[$inst getOrient] ne $orientation} {
    lappend problems "[$inst getName] faces [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[$box xMin] % [[$db getTech] getManufacturingGrid] || [$box yMin] % [[$db getTech] getManufacturingGrid]} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend problems "[$inst getName] overlaps the keep-out"
    }
  }
  if {$master eq "fakeram_256x128" && [$box xMin] < $centre_x} {
    lappend problems "[$inst getName] west of the centre"
  }
  if {$master eq "fakeram7_128x64" && [$box xMax] > $centre_x} {
    lappend problems "[$inst getName] east of the centre"
  }
}
result macros [expr {[llength $macros] == 9 && ![llength $problems]}] "[llength $macros] macros [lrange $problems 0 3]"

# Routing layers: signals on M7 at most, in the flow's settings and at the pins.
# Placed databases carry no signal wires yet, so wires are left to the router's
# own layer limit.
set above {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend above [$port getName]
      }
    }
  }
}
set top_layer [lindex $signal_layers end]
result routing-layers [expr {$top_layer eq "M7" && ![llength $above]}] "flow top layer $top_layer, [llength $above] pins above it"

# Scan chains: 16, each from scan_in[i] to scan_out[i], covering every scan flop
# Next link of a chain: a scan input, the scan output gate or the port, searched
# through any buffers, delay cells and inverters that repair put on the way (hold
# repair strings up to a dozen on a shift path)
proc chain_next {net {depth 0}} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet]]
    }
    if {[string match scan_out_gate* [$inst getName]] && $pin eq "A"} {
      return [list through $inst [[$inst findITerm Y] getNet]]
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return [list port [$port getName] NULL]
    }
  }
  if {$depth < 24} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set found [chain_next $output [expr {$depth + 1}]]
      if {[lindex $found 0] ne "end"} {
        return $found
      }
    }
  }
  return [list end NULL NULL]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ending "no scan_in\[$chain\]"
  while {$net ne "NULL"} {
    lassign [chain_next $net] kind object net
    if {$kind eq "flop"} {
      incr length
    } elseif {$kind eq "port"} {
      set ending $object
      break
    } elseif {$kind eq "end"} {
      set ending "a dead end"
    }
    if {$length > $scan_flops} {
      set ending "a loop"
      break
    }
  }
  if {$ending ne "scan_out\[$chain\]" || $length == 0} {
    lappend broken "chain $chain ends at $ending after $length flops"
  }
  incr chained $length
}
result scan-chains [expr {![llength $broken] && $chained == $scan_flops}] \
  "$chained of $scan_flops scan flops on 16 chains [lrange $broken 0 2]"

if {[llength $failures]} {
  puts "check_floorplan: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_floorplan: PASS"
