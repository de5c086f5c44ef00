# The abstract and the timing model of one corner, read into a test top that instantiates the block
source flow/platform.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(OUT_DIR)
set failures {}

proc result {name ok detail} {
  global failures
  puts [format "view %-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    lappend failures $name
  }
}

read_lef $tech_lef
read_lef $views/tradewind.lef
foreach lib [liberty_files [string toupper $corner]] {
  read_liberty $lib
}
read_liberty $views/tradewind_$corner.lib

# Pins of the abstract against the model
set master [[ord::get_db] findMaster tradewind]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies [$mterm getName] [[$box getTechLayer] getName]
      }
    }
  } else {
    lappend signals [$mterm getName]
  }
}
set model_ports {}
foreach port [get_lib_pins tradewind_$corner/tradewind/*] {
  lappend model_ports [get_name $port]
}
set missing 0
foreach name $signals {
  if {$name ni $model_ports} {
    incr missing
  }
}
# The model lists a bus by its name as well as by each bit
set extra 0
foreach name $model_ports {
  if {$name ni $signals && "$name\[0\]" ni $model_ports} {
    incr extra
  }
}
result pins [expr {[llength $signals] && !$missing && !$extra}] \
  "[llength $signals] signal pins in the abstract, $missing without a model port, $extra model ports without a pin"

# Supply pins
set supply_detail {}
set ok [expr {[dict size $supplies] == 2}]
dict for {name layers} $supplies {
  set ok [expr {$ok && [lsort -unique $layers] eq {M8 M9}}]
  lappend supply_detail "$name [llength $layers] shapes on [join [lsort -unique $layers] {, }]"
}
result supply-pins $ok [join $supply_detail "; "]

# Obstructions and keep-out
set whole {}
set keepout {}
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
    lappend whole $name
  } elseif {abs([$box getDX] - 15 * $dbu) <= 1 && abs([$box getDY] - 15 * $dbu) <= 1} {
    lappend keepout $name
  }
}
set covered {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$name in $whole} {
    lappend covered $name
  }
}
result obstructions [expr {$covered eq {M1 M2 M3 M4 M5 M6 M7}}] "whole block on [join $covered { }]"
result keep-out [expr {[lsort $keepout] eq {M1 M2 M3 M4}}] "15 x 15 um on [join [lsort $keepout] { }]"

# Test top
# Every pin of the block becomes a port of the top of the same name, so that the
# block's own port constraints apply unchanged.
set widths [dict create]
foreach name $signals {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict set widths $base [expr {max($index + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
  } else {
    dict set widths $name 0
  }
}
set top [open $out/views_top.v w]
puts $top "module views_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set mterm [$master findMTerm [expr {$width ? "$name\[0\]" : $name}]]
  set direction [string tolower [$mterm getIoType]]
  puts $top "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $top "  tradewind u_block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $out/views_top.v
link_design views_top

# Budgets seen from the top
# The block's budgets count from its reference register's clock arrival, which
# the block's own timing gives, so the top's port delays add that arrival. The
# models carry no derates, so they are held to the block's timing without them.
set block_file [open $out/block_$corner.txt r]
set block_slack [dict create]
foreach line [split [read $block_file] "\n"] {
  if {[lindex $line 0] ne "block" || [llength $line] != 5} continue
  lassign $line tag analysis name min_max value
  if {$name eq "start"} {
    set reference($analysis,$min_max) [expr {$value - ($min_max eq "max" ? 400 : 0)}]
  } else {
    dict set block_slack $analysis $name $min_max $value
  }
}
close $block_file
if {![info exists reference(nominal,max)] || ![info exists reference(nominal,min)]} {
  error "no start of the vec_data\[0\] paths in $out/block_$corner.txt"
}
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set late $reference(nominal,max)
set early $reference(nominal,min)
set budgets {vec_* 400 rdb_* 500 map_* 450 mdl_* 500}
foreach {pattern budget} $budgets {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set_input_delay -clock clk -max [expr {$budget + $late}] $inputs
  set_input_delay -clock clk -min $early $inputs
  set_output_delay -clock clk -max [expr {$budget - $late}] $outputs
  set_output_delay -clock clk -min [expr {-$early}] $outputs
}
puts [format "view reference arrival %.2f late, %.2f early (without derates)" $late $early]

# Slack against the block's own
# The model has one clock-to-output arc, taken from the late paths, so at an
# output it reads hold optimistic by the spread between the late and early paths.
# Output hold is therefore held to a looser bound than the rest.
set tolerance 15.0
set hold_bound 60.0
set worst [dict create]
set largest [dict create]
set variation 0.0
set output_hold 0.0
set unmatched {}
foreach {pattern budget} $budgets {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach min_max {max min} {
      set model [get_property $port slack_$min_max]
      set timed [expr {[string is double -strict $model] && abs($model) < 1e20}]
      if {$timed != [dict exists $block_slack nominal $name $min_max]} {
        lappend unmatched "$name $min_max"
        continue
      }
      if {!$timed} continue
      set nominal [dict get $block_slack nominal $name $min_max]
      set signoff [dict get $block_slack signoff $name $min_max]
      set key "$pattern $direction $min_max"
      if {![dict exists $worst $key] || $signoff < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $signoff $nominal $model $name]
      }
      set difference [expr {abs($model - $nominal)}]
      if {![dict exists $largest $key] || $difference > [dict get $largest $key]} {
        dict set largest $key $difference
      }
      set variation [expr {max($variation, $nominal - $signoff)}]
      if {$direction eq "output" && $min_max eq "min"} {
        set output_hold [expr {max($output_hold, $model - $nominal)}]
      }
    }
  }
}
puts [format "view %-20s %8s %8s %8s %10s  %s" "ports" "signoff" "nominal" "model" "largest" "worst port"]
set over {}
dict for {key values} $worst {
  lassign $values signoff nominal model name
  set difference [dict get $largest $key]
  puts [format "view %-20s %8.1f %8.1f %8.1f %10.1f  %s" $key $signoff $nominal $model $difference $name]
  if {$difference > ([string match "* output min" $key] ? $hold_bound : $tolerance)} {
    lappend over $key
  }
}
puts "view slack in ps: signoff and nominal are the block's own with and without derates, largest is the largest difference between model and nominal at one port"
puts [format "view derates cost up to %.1f ps at a port, which the models leave out" $variation]
puts [format "view output hold: the model gives up to %.1f ps more slack than the block" $output_hold]
result port-timing [expr {![llength $unmatched] && ![llength $over]}] \
  [format "model against the block without derates within %.0f ps (output hold %.0f ps): %d groups over %s, %d ports timed on one side only %s" \
    $tolerance $hold_bound [llength $over] $over [llength $unmatched] [lrange $unmatched 0 3]]

if {[llength $failures]} {
  puts "view check: FAIL ([join $failures {, }])"
} else {
  puts "view check: pass"
}
