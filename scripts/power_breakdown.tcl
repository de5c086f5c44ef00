# Standard-cell power of one activity window by clock-tree level, unit and component

source scripts/power_setup.tcl

# The tool's own group totals, which the tables below must add up to
report_power -digits 6 > $::env(REPORT).groups
set groups [open $::env(REPORT).groups]
set report [open $::env(REPORT) w]
puts $report "parasitics $parasitics"
puts $report "section report_power"
puts -nonewline $report [read $groups]
puts $report "end"
close $groups

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Power of an instance as {internal switching leakage}
proc power_of {inst} {
  set result [sta::instance_power [sta::find_instance [$inst getName]] $::scene]
  return [lrange $result 0 2]
}

proc add_power {table key values} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0.0 0.0 0.0 0}
  }
  lassign $sums($key) internal switching leakage cells
  lassign $values add_internal add_switching add_leakage
  set sums($key) [list [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
    [expr {$leakage + $add_leakage}] [expr {$cells + 1}]]
}

# Clock network walk
# A cell belongs to the level of the clock at its input. A gate's switching power
# charges the net that it drives, so that part goes to the level below the gate.
set clock_cell [dict create]
set gates {}

proc walk_clock {net level branch} {
  global clock_cell gates walked
  if {$net eq "NULL" || [info exists walked([$net getName])]} {
    return
  }
  set walked([$net getName]) 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match ICG* $master_name] && [[$term getMTerm] getName] eq "CLK"} {
      if {$level eq "free" && [regexp {^u_cg_root\.} $name]} {
        set kind root
        set below root
        set below_branch trunk
      } elseif {[regexp {^((u_[a-z_]+\.)?u_cg_[a-z]+)\.u_icg$} $name -> gate]} {
        set kind unit
        set below $level
        set below_branch $gate
      } else {
        set kind group
        set below [expr {$level eq "ring" ? "ring" : "group"}]
        set below_branch $branch
      }
      dict set clock_cell $name [list $level $below $branch "$kind gate"]
      lappend gates [list $name $kind $level]
      walk_clock [[$inst findITerm GCLK] getNet] $below $below_branch
    } elseif {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      dict set clock_cell $name [list $level $level $branch buffer]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          walk_clock [$output getNet] $level $branch
        }
      }
    } else {
      dict set clock_cell $name [list sink $level $branch [expr {[$master isBlock] ? "SRAM" : "register"}]]
    }
  }
}

foreach {port level} {clk free ring_clk ring} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "power_breakdown: no clock port $port"
    exit 1
  }
  walk_clock [$bterm getNet] $level $level
}

# Unit of every other cell
# Flops and wrapped cells carry the name of their unit. Logic and buffers take the
# unit of the nearest named cell that they feed, and cells that feed only ports take
# the unit of the cell that drives them.
proc named_unit {name} {
  if {[regexp {^g_lane\\?\[} $name]} {
    return lanes
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set unit_of [dict create]
set queue {}
set driver_of [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set driver_of [$net getName] [[$term getInst] getName]
    }
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $clock_cell $name] && [lindex [dict get $clock_cell $name] 0] ne "sink"} {
    dict set unit_of $name "clock network"
  } elseif {[set unit [named_unit $name]] ne ""} {
    dict set unit_of $name $unit
    lappend queue $inst
  }
}

proc input_drivers {inst} {
  global driver_of walked
  set drivers {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set net_name [$net getName]
    if {[info exists walked($net_name)] || ![dict exists $driver_of $net_name]} continue
    lappend drivers [dict get $driver_of $net_name]
  }
  return $drivers
}

while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of [$inst getName]]
    foreach driver [input_drivers $inst] {
      if {![dict exists $unit_of $driver]} {
        dict set unit_of $driver $unit
        lappend next [$block findInst $driver]
      }
    }
  }
  set queue $next
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name]} continue
    foreach driver [input_drivers $inst] {
      if {[dict exists $unit_of $driver]} {
        dict set unit_of $name [dict get $unit_of $driver]
        set changed 1
        break
      }
    }
  }
}

# Sums, and every instance when INSTANCES names a file
set instances ""
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
  set instances [open $::env(INSTANCES) w]
  puts $instances "instance\tmaster\tunit\tclock\tinternal_w\tswitching_w\tleakage_w"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set power [power_of $inst]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "top"}]
  if {$instances ne ""} {
    set clock [expr {[dict exists $clock_cell $name] ? [join [dict get $clock_cell $name] /] : "-"}]
    puts $instances [format "%s\t%s\t%s\t%s\t%.4e\t%.4e\t%.4e" $name [$master getName] $unit $clock {*}$power]
  }
  if {[$master isBlock]} {
    add_power macros $unit $power
  } else {
    add_power units $unit $power
  }
  if {[dict exists $clock_cell $name]} {
    lassign [dict get $clock_cell $name] level below branch kind
    lassign $power internal switching leakage
    if {$level eq "sink"} {
      add_power sinks [list $below $kind] $power
      add_power branches [list $below $branch $kind] $power
    } else {
      add_power branches [list $level $branch $kind] $power
      add_power levels $level [list $internal 0.0 $leakage]
      add_power levels_switching $below [list 0.0 $switching 0.0]
    }
  }
}

if {$instances ne ""} {
  close $instances
}

proc write_table {title table} {
  upvar $table sums
  puts $::report "section $title"
  foreach key [lsort [array names sums]] {
    lassign $sums($key) internal switching leakage cells
    puts $::report [format "%s\t%.6e\t%.6e\t%.6e\t%d" [join $key " "] $internal $switching $leakage $cells]
  }
  puts $::report "end"
}

# A level's switching comes from the cells above it, so its cell count is the level's own
foreach key [array names levels_switching] {
  lassign $levels_switching($key) - switching
  if {![info exists levels($key)]} {
    set levels($key) {0.0 0.0 0.0 0}
  }
  lset levels($key) 1 [expr {[lindex $levels($key) 1] + $switching}]
}
write_table levels levels
write_table sinks sinks
write_table units units
write_table macros macros
write_table branches branches

# Gate enables and clock edges
# Density counts both edges, so a clock that runs every cycle has density 2 / period.
set period_s 1.0e-9
puts $report "section gates"
foreach gate [lsort -index 0 $gates] {
  lassign $gate name kind level
  if {$kind eq "group"} continue
  lassign [get_property [get_pins $name/ENA] activity] - enable_duty
  lassign [get_property [get_pins $name/GCLK] activity] density
  set enable_net [[[$block findInst $name] findITerm ENA] getNet]
  puts $report [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $name $kind $level [$enable_net getName] $enable_duty \
    [expr {$density * $period_s / 2.0}]]
}
set group_edges 0.0
set group_count 0
foreach gate $gates {
  lassign $gate name kind level
  if {$kind ne "group" || $level eq "ring"} continue
  lassign [get_property [get_pins $name/GCLK] activity] density
  set group_edges [expr {$group_edges + $density * $period_s / 2.0}]
  incr group_count
}
puts $report [format "group gates\tgroup\tcore\t-\t-\t%.4f" [expr {$group_count ? $group_edges / $group_count : 0.0}]]
puts $report "end"

# Handshakes and the flops that hold the root gate open
# Every pin of a net carries the net's activity
proc net_activity {net} {
  foreach term [$net getITerms] {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    lassign [get_property $pin activity] density duty
    return [list $duty [expr {$density * $::period_s}]]
  }
  return {}
}

puts $report "section signals"
foreach port {vec_valid vec_ready rdb_valid rdb_ready map_valid map_ready} {
  set activity [net_activity [[$block findBTerm $port] getNet]]
  if {![llength $activity]} {
    puts "power_breakdown: no activity on port $port"
    exit 1
  }
  puts $report [format "%s\t%.4f\t%.4f" $port {*}$activity]
}
# ASAP7 flops drive QN, so the duty of a flop's value is turned over there
foreach wire {pass_active u_pass_ctrl.root_hold u_pass_ctrl.front_en_q vec_valid_seen rdb_valid_seen} {
  set flops [get_cells -quiet [list "$wire\$*" "*.$wire\$*"]]
  if {[llength $flops] != 1} {
    puts "power_breakdown: no single flop for $wire"
    exit 1
  }
  set inst [$block findInst [get_full_name $flops]]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    lassign [net_activity [$term getNet]] duty density
    if {[[$term getMTerm] getName] eq "QN"} {
      set duty [expr {1.0 - $duty}]
    }
    puts $report [format "%s\t%.4f\t%.4f" $wire $duty $density]
  }
}
puts $report "end"
close $report
puts "power_breakdown: $parasitics parasitics, done"
