# Timing summaries for the run record

proc unit_of {name} {
  if {[regexp {^(u_labeler\.u_alt|[^./]+)\.} $name -> unit]} {
    return [regsub {\[[0-9]+\]$} $unit ""]
  }
  return [expr {[string first / $name] >= 0 ? "top" : "ports"}]
}

# Worst slack, failing endpoints and their sum for each unit, in ps
proc report_units {title min_max} {
  set worst [dict create]
  set failing [dict create]
  set total [dict create]
  set count [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$min_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set unit [unit_of [get_full_name $pin]]
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
    if {$slack < 0} {
      dict incr failing $unit
      dict set total $unit [expr {([dict exists $total $unit] ? [dict get $total $unit] : 0) + $slack}]
    }
  }
  puts "Slack by unit, $title ($min_max)"
  puts [format "  %-18s %9s %9s %8s %10s" unit endpoints "worst ps" failing "TNS ns"]
  foreach {name slack} [lsort -real -stride 2 -index 1 $worst] {
    puts [format "  %-18s %9d %9.1f %8d %10.2f" $name [dict get $count $name] $slack \
      [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}] \
      [expr {[dict exists $total $name] ? [dict get $total $name] / 1000.0 : 0}]]
  }
}

proc report_summary {title} {
  puts "Timing, $title"
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_units $title max
}

# Clock tree by gate level

proc sta_pin {term} {
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# Register and SRAM clock pins below a net, through tree buffers, and the clock gates that it feeds
proc tree_sinks {net gates_name sinks_name} {
  upvar $gates_name gates $sinks_name sinks
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$term getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          tree_sinks [$out getNet] gates sinks
        }
      }
    } elseif {[get_property [sta_pin $term] is_register_clock]} {
      lappend sinks $term
    }
  }
}

proc arrivals {terms} {
  set values {}
  foreach term $terms {
    set arrival [get_property [sta_pin $term] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend values $arrival
    }
  }
  return $values
}

proc spread_line {label values {local ""}} {
  if {![llength $values]} {
    return [format "  %-30s %6d" $label 0]
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f %8s" $label [llength $values] $low $mean $high [expr {$high - $low}] $local]
}

# Rise arrival at the latest corner, ps. Local skew is the worst spread below any one gate.
proc report_tree_levels {title} {
  set block [ord::get_db_block]
  set rows {root unit group}
  foreach level $rows {
    set gate_terms($level) {}
    set registers($level) {}
    set local($level) 0.0
  }
  set srams {}
  set gates {}
  set free {}
  tree_sinks [$block findNet clk] gates free
  set seen [dict create]
  while {[llength $gates]} {
    set gate [lindex $gates 0]
    set gates [lrange $gates 1 end]
    if {[dict exists $seen $gate]} continue
    dict set seen $gate 1
    set master [[$gate getMaster] getName]
    set level [expr {[$gate getName] eq "u_cg_root.u_icg" ? "root" : ([string match ICGx2* $master] ? "unit" : "group")}]
    lappend gate_terms($level) [$gate findITerm CLK]
    set below {}
    set sinks {}
    tree_sinks [[$gate findITerm GCLK] getNet] below sinks
    lappend gates {*}$below
    set flops {}
    foreach term $sinks {
      if {[[[$term getInst] getMaster] isBlock]} {
        lappend srams $term
      } else {
        lappend flops $term
      }
    }
    lappend registers($level) {*}$flops
    set values [arrivals $flops]
    if {[llength $values] > 1} {
      set sorted [lsort -real $values]
      set local($level) [expr {max($local($level), [lindex $sorted end] - [lindex $sorted 0])}]
    }
  }
  set ring_gates {}
  set ring {}
  tree_sinks [$block findNet ring_clk] ring_gates ring
  while {[llength $ring_gates]} {
    set gate [lindex $ring_gates 0]
    set ring_gates [lrange $ring_gates 1 end]
    tree_sinks [[$gate findITerm GCLK] getNet] ring_gates ring
  }

  puts "Clock tree by gate level, $title (rise arrival at the latest corner, ps)"
  puts [format "  %-30s %6s %8s %8s %8s %8s %8s" pins count min mean max skew local]
  puts [spread_line "root gate clock pin" [arrivals $gate_terms(root)]]
  puts [spread_line "unit gate clock pins" [arrivals $gate_terms(unit)]]
  puts [spread_line "group gate clock pins" [arrivals $gate_terms(group)]]
  puts [spread_line "registers on the free clock" [arrivals $free]]
  foreach level $rows {
    puts [spread_line "registers behind $level gates" [arrivals $registers($level)] [format %.1f $local($level)]]
  }
  puts [spread_line "all core registers" [arrivals [concat $free $registers(root) $registers(unit) $registers(group)]]]
  puts [spread_line "SRAM clock pins" [arrivals $srams]]
  puts [spread_line "ring clock registers" [arrivals $ring]]
}
