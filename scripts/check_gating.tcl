# Clock gating share and SLVT share on a placed database: CHECK_DB=build/flow/place.odb openroad -exit scripts/check_gating.tcl
# or on a synthesized netlist: CHECK_NETLIST=build/flow/synth.v openroad -exit scripts/check_gating.tcl
if {[info exists ::env(CHECK_NETLIST)]} {
  source flow/platform.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design tradewind
} else {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set gating_limit 92.0
set slvt_limit 32.0

# Clock source of a net, through buffers and inverters: {port NAME GATES} or {error REASON}.
# Nets are cached because thousands of flops share each gated clock.
proc clock_source {net {depth 0}} {
  global source_of
  if {$net eq "NULL"} {
    return {error "unconnected clock pin"}
  }
  set name [$net getName]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers $term
    }
  }
  set ports [$net getBTerms]
  if {[llength $ports] == 1 && ![llength $drivers] && [[lindex $ports 0] getIoType] eq "INPUT"} {
    set result [list port [[lindex $ports 0] getName] {}]
  } elseif {[llength $drivers] != 1} {
    set result [list error "net $name has [llength $drivers] drivers"]
  } elseif {$depth > 64} {
    set result [list error "net $name lies on a loop"]
  } else {
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[string match ICG* $master]} {
      set result [clock_source [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
      if {[lindex $result 0] eq "port"} {
        set gate group
        regexp {^((?:u_[a-z_]+\.)?u_cg_[a-z]+)} [$inst getName] -> gate
        lset result 2 [concat [lindex $result 2] $gate]
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [llength $inputs] == 1} {
      set result [clock_source [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
    } else {
      set result [list error "net $name is driven by [$inst getName] ($master)"]
    }
  }
  set source_of($name) $result
  return $result
}

# Unit of a flop, from its hierarchical name
proc unit_of {name} {
  if {![regexp {^([^.]+)\.} $name -> unit]} {
    return top
  }
  regsub {\\?\[[0-9]+\\?\]} $unit "" unit
  return $unit
}

# Gate levels above every flop
set flops 0
set gated 0
set untraced {}
set short [dict create]
set domain_flops [dict create]
set domain_gated [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  incr flops
  lassign [clock_source [[$inst findITerm CLK] getNet]] kind source gates
  if {$kind eq "error"} {
    lappend untraced "[$inst getName]: $source"
    continue
  }
  dict incr domain_flops $source
  if {[llength $gates] >= 3} {
    incr gated
    dict incr domain_gated $source
  } else {
    dict incr short [list [unit_of [$inst getName]] $source [join [concat $gates {{}}] " > "]flop]
  }
}

puts "Flops behind fewer than three gate levels, by unit"
puts [format "  %-16s %-9s %6s  %s" unit clock flops "clock path"]
foreach key [lsort [dict keys $short]] {
  lassign $key unit source path
  puts [format "  %-16s %-9s %6d  %s" $unit $source [dict get $short $key] "$source > $path"]
}
foreach line [lrange $untraced 0 9] {
  puts "  untraced $line"
}

puts "Flops behind three gate levels, by clock domain"
foreach source [lsort [dict keys $domain_flops]] {
  set total [dict get $domain_flops $source]
  set behind [expr {[dict exists $domain_gated $source] ? [dict get $domain_gated $source] : 0}]
  puts [format "  %-9s %6d of %6d  %6.2f%%" $source $behind $total [expr {100.0 * $behind / $total}]]
}

# Threshold voltage mix of standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# Figures against the specification's limits
set failed 0
set gating_share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
set ok [expr {$flops > 0 && ![llength $untraced] && $gating_share >= $gating_limit}]
puts [format "clock_gating_percent %.2f  %s  (%d of %d flops behind three gate levels, %d untraced, limit %.0f%% or more)" \
  $gating_share [expr {$ok ? "pass" : "FAIL"}] $gated $flops [llength $untraced] $gating_limit]
incr failed [expr {!$ok}]

set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set ok [expr {$cells > 0 && $slvt_share <= $slvt_limit}]
puts [format "slvt_percent %.2f  %s  (%d of %d standard cells, limit %.0f%% or less)" \
  $slvt_share [expr {$ok ? "pass" : "FAIL"}] $slvt $cells $slvt_limit]
incr failed [expr {!$ok}]

if {$failed} {
  puts "check_gating: FAIL"
  exit 1
}
puts "check_gating: PASS"
