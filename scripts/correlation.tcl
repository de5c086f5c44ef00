# Placement estimate against global-route parasitics, path by path and net by net
# Reads CHECK_DB (a database from the tree stage), times the worst setup paths with
# placement parasitics, routes globally as flow/route_global.tcl does, and times the
# same paths again through the same pins. Writes OUT_DIR/paths.txt and nets.csv.
source flow/corners.tcl
source flow/constraints.tcl
source flow/reports.tcl
read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set out $::env(OUT_DIR)
file mkdir $out
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]

# Worst paths on placement parasitics
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# Each path as its slack in ps and its data pins, from the launching register's
# clock pin or input port to the endpoint
proc worst_paths {count} {
  global clock_ports
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -corner ss] {
    set pins {}
    foreach pin [lreverse [[$path_end path] pins]] {
      if {![llength $pins] && !([$pin is_top_level_port] && [lsearch -exact $clock_ports [get_full_name $pin]] < 0)
          && ![get_property $pin is_register_clock]} continue
      lappend pins $pin
    }
    if {[llength $pins] < 2} {
      error "no data pins on the path to [get_full_name [lindex [[$path_end path] pins] 0]]"
    }
    lappend paths [list [expr {1e12 * [$path_end slack]}] $pins]
  }
  if {![llength $paths]} {
    error "no setup paths found"
  }
  return $paths
}

# Slack in ps of the path through exactly these pins, or "" if there is none
proc path_slack {pins} {
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through $pin
  }
  set found [find_timing_paths -path_delay max -from [lindex $pins 0] {*}$through -to [lindex $pins end] -corner ss]
  if {![llength $found]} {
    return ""
  }
  return [expr {1e12 * [[lindex $found 0] slack]}]
}

estimate_parasitics -placement
report_summary "tree stage, placement parasitics"
set paths [worst_paths $path_count]

# Nets of those paths, with their placement wire capacitance
proc path_nets {pins} {
  set nets {}
  foreach pin $pins {
    if {![$pin is_driver]} continue
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
      set net [get_nets -quiet [get_full_name $pin]]
    }
    if {$net eq "NULL" || $net eq ""} {
      error "no net on [get_full_name $pin]"
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# In fF at SS
proc wire_cap {net} {
  return [expr {1e15 * [$net wire_capacitance [sta::find_scene ss] max]}]
}

set all_nets {}
foreach path $paths {
  foreach net [path_nets [lindex $path 1]] {
    if {[lsearch -exact $all_nets $net] < 0} {
      lappend all_nets $net
    }
  }
}
set placed_cap [dict create]
foreach net $all_nets {
  dict set placed_cap $net [wire_cap $net]
}

# Global route, as in the flow
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
pin_access
# GR_OPTIONS adds global-route options under trial, such as -resistance_aware
set options [expr {[info exists ::env(GR_OPTIONS)] ? $::env(GR_OPTIONS) : ""}]
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt {*}$options
estimate_parasitics -global_routing
report_summary "global route"

# Same paths through the same pins
set report [open $out/paths.txt w]
set index 0
set missing 0
foreach path $paths {
  lassign $path placed_slack pins
  set routed_slack [path_slack $pins]
  if {$routed_slack eq ""} {
    puts $report [format "path %d  %s -> %s  placement %.1f ps  not found after global route" \
      [incr index] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] $placed_slack]
    incr missing
    continue
  }
  puts $report [format "path %d  %s -> %s  placement %.1f ps  global route %.1f ps  cells %d" \
    [incr index] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] $placed_slack $routed_slack [llength [path_nets $pins]]]
}
close $report

# Nets: wire capacitance and guide length by layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set csv [open $out/nets.csv w]
puts $csv "net,fanout,placement_wire_ff,global_route_wire_ff,ratio,guide_um,M2,M3,M4,M5,M6,M7"
foreach net $all_nets {
  set routed_cap [wire_cap $net]
  set db_net [sta::sta_to_db_net $net]
  set layers [dict create M2 0 M3 0 M4 0 M5 0 M6 0 M7 0]
  set total 0.0
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    set length [expr {double(max([$box dx], [$box dy])) / $dbu}]
    set layer [[$guide getLayer] getName]
    if {[dict exists $layers $layer]} {
      dict set layers $layer [expr {[dict get $layers $layer] + $length}]
    }
    set total [expr {$total + $length}]
  }
  set placed [dict get $placed_cap $net]
  puts $csv [format "%s,%d,%.2f,%.2f,%.2f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" [$db_net getName] \
    [expr {[llength [$db_net getITerms]] - 1}] $placed $routed_cap \
    [expr {$placed > 0 ? $routed_cap / $placed : 0}] $total \
    [dict get $layers M2] [dict get $layers M3] [dict get $layers M4] \
    [dict get $layers M5] [dict get $layers M6] [dict get $layers M7]]
}
close $csv

# Worst paths on global-route parasitics, timed again on placement parasitics
set routed_paths [worst_paths $path_count]
estimate_parasitics -placement
set report [open $out/routed_paths.txt w]
set index 0
foreach path $routed_paths {
  lassign $path routed_slack pins
  set placed_slack [path_slack $pins]
  if {$placed_slack eq ""} {
    puts $report [format "path %d  %s -> %s  global route %.1f ps  not found on placement parasitics" \
      [incr index] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] $routed_slack]
    incr missing
    continue
  }
  puts $report [format "path %d  %s -> %s  global route %.1f ps  placement %.1f ps  cells %d" \
    [incr index] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] $routed_slack $placed_slack \
    [llength [path_nets $pins]]]
}
close $report
puts "Correlation: [llength $paths] paths, [llength $all_nets] nets written to $out"
if {$missing} {
  error "$missing of [llength $paths] paths not found after global route"
}
