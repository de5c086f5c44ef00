# Clock pin moves after the tree
# Both procs move register clock pins to other nets of the built tree. A register
# only ever moves to a net below its own clock gate, so what it captures is gated
# exactly as before; the nets of the SRAM copies and the clock ports stay out.

# The tree as {net {parent gate arrival points}}
# The gate is the clock gate that drives the net or the nearest one above it ("" on
# the free clock). The arrival is the late rising arrival at the net's driver, in ps,
# and the points are the origins of the net's cells in um.
proc clock_tree_nets {clock} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set port [$block findBTerm [get_full_name [get_ports $clock]]]
  set tree [dict create]
  set pending [list [list [$port getNet] "" ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parent gate
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    set arrival 0.0
    if {$driver ne ""} {
      set arrival [get_property [sta_pin $driver] arrival_max_rise]
    }
    set points {}
    set usable [expr {$driver ne ""}]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lassign [$inst getLocation] x y
      lappend points [expr {$x / $dbu}] [expr {$y / $dbu}]
      if {![$term isInputSignal]} continue
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set usable 0
        continue
      }
      set cell [$master getName]
      if {[string match BUF* $cell]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [$net getName] $gate]
        }
      } elseif {[string match ICG* $cell] && [[$term getMTerm] getName] eq "CLK"} {
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [$net getName] [$inst getName]]
        }
      }
    }
    if {$usable} {
      dict set tree [$net getName] [list $parent $gate $arrival $points]
    }
  }
  return $tree
}

# Distance in um from a clock pin's cell to the nearest cell of a tree net
proc tap_distance {entry term} {
  set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
  lassign [[$term getInst] getLocation] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  set best inf
  foreach {px py} [lindex $entry 3] {
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# The gate above a register's clock pin, from the tree
proc clock_pin_gate {tree term} {
  set name [[$term getNet] getName]
  if {![dict exists $tree $name]} {
    return ""
  }
  return [lindex [dict get $tree $name] 1]
}

# Worst slew at SS over the clock pins of a net
proc clock_net_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set slew [get_property [sta_pin $term] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Moves and their undoing
# Each move loads a net of the tree with one more pin. On run T3's global route, 7
# of the 21 clock pins over sign-off's slew limit sat on two gate outputs that such
# moves had loaded. So after a round of moves the parasitics are estimated once, and
# a move is undone when its own pin exceeds the limit at SS, or when it took its net
# past the limit (or past the net's own slew before the round, where that was
# higher). No net takes more than four moved pins in a round.
set ::clock_moves {}
set ::clock_net_slews [dict create]
set ::clock_net_moves 4

proc clock_net_full {name} {
  return [expr {[dict exists $::clock_net_slews $name] && [dict get $::clock_net_slews $name moves] >= $::clock_net_moves}]
}

proc move_clock_pin {term net} {
  set name [$net getName]
  if {![dict exists $::clock_net_slews $name]} {
    dict set ::clock_net_slews $name slew [clock_net_slew $net]
    dict set ::clock_net_slews $name moves 0
  }
  dict set ::clock_net_slews $name moves [expr {[dict get $::clock_net_slews $name moves] + 1}]
  lappend ::clock_moves [list $term [$term getNet] $net]
  $term disconnect
  $term connect $net
}

proc settle_clock_moves {slew_limit} {
  estimate_parasitics -placement
  set undone 0
  set over [dict create]
  foreach move $::clock_moves {
    lassign $move term old net
    set name [$net getName]
    if {![dict exists $over $name]} {
      dict set over $name [expr {[clock_net_slew $net] > max($slew_limit, [dict get $::clock_net_slews $name slew])}]
    }
    set slew [get_property [sta_pin $term] slew_max]
    if {[dict get $over $name] || $slew > $slew_limit} {
      if {$undone < 20} {
        puts [format "Clock pin moves: %s undone, %.1f ps at its pin, %.1f ps on %s, %.1f before" \
          [[$term getInst] getName] $slew [clock_net_slew $net] $name [dict get $::clock_net_slews $name slew]]
      }
      $term disconnect
      $term connect $old
      incr undone
    }
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  set kept [expr {[llength $::clock_moves] - $undone}]
  set ::clock_moves {}
  set ::clock_net_slews [dict create]
  puts "Clock pin moves: $kept kept, $undone undone for slew over $slew_limit ps"
  return $kept
}

# The clock pin of a register instance, or "" for anything else
proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Port registers onto the taps nearest the mean
# Sign-off holds each register on a port path within 50 ps of the clock's mean
# arrival. Every such register that lies further than the limit given here from
# the mean moves to the net below its own gate, with a cell within reach (um), whose
# arrival is nearest the mean.
# Ports of scan, test and reset carry no functional path and are left out.
proc port_registers {clock} {
  set skip {scan_en test_mode bist_en rst_n ring_rst_n clk ring_clk}
  set registers [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^scan_(in|out)} $name] || $name in $skip} continue
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {[string match ICG* $cell] || [string match fake* $cell]} continue
      set clock_pin [register_clock_pin $inst]
      if {$clock_pin eq ""} continue
      set names {}
      foreach found [get_property $clock_pin clocks] {
        lappend names [get_full_name $found]
      }
      if {$clock ni $names} continue
      dict set registers [get_full_name $inst] [sta::sta_to_db_pin $clock_pin]
    }
  }
  return $registers
}

proc balance_port_registers {clock limit reach} {
  set means [lindex [::clock_arrival::measure $clock] 2]
  set mean [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e12}]
  set tree [clock_tree_nets $clock]
  set registers [port_registers $clock]
  set moved 0
  set worst_before 0.0
  set worst_after 0.0
  dict for {name term} $registers {
    set arrival [get_property [sta_pin $term] arrival_max_rise]
    set off [expr {abs($arrival - $mean)}]
    set worst_before [expr {max($worst_before, $off)}]
    if {$off <= $limit} continue
    set leaf [[$term getNet] getName]
    if {![dict exists $tree $leaf]} continue
    set gate [clock_pin_gate $tree $term]
    set wire [expr {$arrival - [lindex [dict get $tree $leaf] 2]}]
    set best ""
    set best_off $off
    dict for {net entry} $tree {
      lassign $entry parent net_gate net_arrival
      if {$net_gate ne $gate || $net eq $leaf} continue
      set candidate [expr {abs($net_arrival + $wire - $mean)}]
      if {$candidate < $best_off && ![clock_net_full $net] && [tap_distance $entry $term] <= $reach} {
        set best $net
        set best_off $candidate
      }
    }
    if {$best ne ""} {
      move_clock_pin $term [[ord::get_db_block] findNet $best]
      incr moved
    }
  }
  set kept [settle_clock_moves 60]
  set remaining {}
  dict for {name term} $registers {
    set arrival [get_property [sta_pin $term] arrival_max_rise]
    set off [expr {abs($arrival - $mean)}]
    set worst_after [expr {max($worst_after, $off)}]
    if {$off > $limit} {
      lappend remaining [list $off $name $arrival [[$term getNet] getName]]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $remaining] 0 9] {
    lassign $entry off name arrival net
    puts [format "Port registers: %s at %.1f ps on %s stays out" $name $arrival $net]
  }
  puts [format "Port registers: %d on %s, mean %.1f ps, worst %.1f ps from it before and %.1f after, %d moves tried" \
    [dict size $registers] $clock $mean $worst_before $worst_after $moved]
}

# The register of a path's start or end pin, unless it is a port, a clock gate, an
# SRAM or a port register
proc movable_register {pin ports} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell] || [string match fake* $cell] || [dict exists $ports [get_full_name $inst]]} {
    return ""
  }
  return $inst
}

# Launch registers onto earlier taps
# After the tree a few broadcasting registers (reset synchronizer, the lanes' shared
# model, the label buffer) start most of the worst paths, and clock gate enables
# launch from leaves about 200 ps after their gate's clock. The registers that start
# the most failing paths, and those that start the worst ones, are each clocked from
# an earlier net of its own branch,
# as far up as its own input slack allows less a margin, and never above its own
# gate, on a net with a cell within reach (um). Port registers stay where the port
# balance puts them.
proc advance_launch_clocks {clock path_count min_gain margin max_advance reach max_registers} {
  set tree [clock_tree_nets $clock]
  set ports [port_registers $clock]
  set starts [dict create]
  set worst [dict create]
  set clock_pins [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0] {
    set inst [movable_register [get_property $path startpoint] $ports]
    if {$inst eq ""} continue
    set pin [register_clock_pin $inst]
    if {$pin eq ""} continue
    set name [get_full_name $pin]
    dict set clock_pins $name $pin
    dict incr starts $name
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }

  # The broadcasters first, then the starts of the worst paths
  set ranked {}
  set by_count [lsort -stride 2 -index 1 -integer -decreasing $starts]
  set by_slack [lsort -stride 2 -index 1 -real -increasing $worst]
  set last [expr {2 * $max_registers - 1}]
  foreach {name value} [concat [lrange $by_count 0 $last] [lrange $by_slack 0 $last]] {
    if {![dict exists $ranked $name]} {
      dict set ranked $name [dict get $starts $name]
    }
  }
  set moved 0
  set tried 0
  foreach {name count} $ranked {
    if {$tried >= 2 * $max_registers} break
    incr tried
    set pin [dict get $clock_pins $name]
    set term [sta::sta_to_db_pin $pin]
    set leaf [[$term getNet] getName]
    if {![dict exists $tree $leaf]} continue
    set launch_slack [get_property $pin slack_max]
    set input_slack inf
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {[get_property $input is_register_clock]} continue
      set slack [get_property $input slack_max]
      if {$slack ne "" && $slack < $input_slack} {
        set input_slack $slack
      }
    }
    set allowed [expr {min($max_advance, $input_slack - $margin)}]
    set gate [lindex [dict get $tree $leaf] 1]
    set arrival [get_property $pin arrival_max_rise]
    set wire [expr {$arrival - [lindex [dict get $tree $leaf] 2]}]

    # Walk up the branch to the earliest net within the allowance
    set best ""
    set best_gain 0.0
    set net [lindex [dict get $tree $leaf] 0]
    set seen {}
    while {$net ne "" && [dict exists $tree $net]} {
      lassign [dict get $tree $net] parent net_gate net_arrival
      if {$net_gate ne $gate} break
      set gain [expr {$arrival - $net_arrival - $wire}]
      lappend seen [format "%.0f ps at %.0f um" $gain [tap_distance [dict get $tree $net] $term]]
      if {$gain > $allowed} break
      if {$gain > $best_gain && ![clock_net_full $net] && [tap_distance [dict get $tree $net] $term] <= $reach} {
        set best $net
        set best_gain $gain
      }
      set net $parent
    }
    if {$best eq "" || $best_gain < $min_gain} {
      puts [format "Useful skew: %s starts %d failing paths at %.1f ps, inputs at %.1f ps, stays (%s)" \
        $name $count $launch_slack $input_slack $seen]
      continue
    }
    move_clock_pin $term [[ord::get_db_block] findNet $best]
    incr moved
    puts [format "Useful skew: %s starts %d failing paths at %.1f ps, inputs at %.1f ps, %.1f ps earlier on %s" \
      $name $count $launch_slack $input_slack $best_gain $best]
  }
  set kept [settle_clock_moves 60]
  puts "Useful skew: $kept of $tried launch registers moved"
}

# Gates of late port registers onto earlier taps
# A group gate with a deep tree of its own (the map output's, for one) clocks all its
# port registers 90 to 100 ps after the mean, and no tap below that gate is earlier
# without a long wire. The gate's own clock pin then moves up its branch instead, as
# far as its earliest port register stays within the limit and its enable's slack
# allows less the margin.
proc advance_port_gates {clock limit margin reach} {
  set block [ord::get_db_block]
  set means [lindex [::clock_arrival::measure $clock] 2]
  set mean [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e12}]
  set tree [clock_tree_nets $clock]
  set offsets [dict create]
  dict for {name term} [port_registers $clock] {
    set leaf [[$term getNet] getName]
    if {![dict exists $tree $leaf]} continue
    set gate [clock_pin_gate $tree $term]
    if {$gate eq ""} continue
    dict lappend offsets $gate [expr {[get_property [sta_pin $term] arrival_max_rise] - $mean}]
  }
  set moved 0
  dict for {gate values} $offsets {
    set latest [tcl::mathfunc::max {*}$values]
    if {$latest <= $limit} continue
    set earliest [tcl::mathfunc::min {*}$values]
    set inst [$block findInst $gate]
    set term [$inst findITerm CLK]
    set enable_slack [get_property [sta_pin [$inst findITerm ENA]] slack_max]
    set allowed [expr {min($earliest + $limit, $enable_slack - $margin)}]
    set leaf [[$term getNet] getName]
    if {![dict exists $tree $leaf]} continue
    set own_gate [lindex [dict get $tree $leaf] 1]
    set arrival [get_property [sta_pin $term] arrival_max_rise]
    set wire [expr {$arrival - [lindex [dict get $tree $leaf] 2]}]
    set best ""
    set best_gain 0.0
    set net [lindex [dict get $tree $leaf] 0]
    while {$net ne "" && [dict exists $tree $net]} {
      lassign [dict get $tree $net] parent net_gate net_arrival
      if {$net_gate ne $own_gate} break
      set gain [expr {$arrival - $net_arrival - $wire}]
      if {$gain > $allowed} break
      if {$gain > $best_gain && ![clock_net_full $net] && [tap_distance [dict get $tree $net] $term] <= $reach} {
        set best $net
        set best_gain $gain
      }
      set net $parent
    }
    puts [format "Port gates: %s clocks %d port registers up to %.1f ps after the mean, enable at %.1f ps, %s" \
      $gate [llength $values] $latest $enable_slack [expr {$best eq "" ? "stays" : [format "%.1f ps earlier on %s" $best_gain $best]}]]
    if {$best ne ""} {
      move_clock_pin $term [$block findNet $best]
      incr moved
    }
  }
  set kept [settle_clock_moves 60]
  puts "Port gates: $kept of $moved gates moved"
}

# Capture registers onto later taps
# Some failing paths end at registers that the tree clocks well before the mean (R1's
# worst path at global route: launched at 586.6 ps, captured at 459.9 ps, 127 ps of
# skew on a path of 967 ps). Each endpoint of the worst paths whose own outputs have
# slack moves to a later net below its own gate, by at most what the path needs and
# its outputs allow less the margin. Where no later net lies within reach and the
# outputs allow twice the least gain, the register gets a buffer of its own ahead of
# its clock pin, about 20 ps at SS.
proc delay_capture_clocks {clock path_count min_gain margin max_delay reach max_registers} {
  set tree [clock_tree_nets $clock]
  set ports [port_registers $clock]
  set block [ord::get_db_block]
  set moved 0
  set tried 0

  # Endpoints first: a move invalidates the paths found
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0] {
    set inst [movable_register [get_property $path endpoint] $ports]
    if {$inst eq ""} continue
    set name [get_full_name $inst]
    if {[dict exists $ends $name]} continue
    dict set ends $name [list $inst [get_property $path slack]]
  }
  dict for {name entry} $ends {
    if {$tried >= $max_registers} break
    lassign $entry inst slack
    set pin [register_clock_pin $inst]
    if {$pin eq ""} continue
    set term [sta::sta_to_db_pin $pin]
    set inst_db [$term getInst]
    set leaf [[$term getNet] getName]
    if {![dict exists $tree $leaf]} continue
    incr tried
    set output_slack inf
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set value [get_property $output slack_max]
      if {[string is double -strict $value] && $value < $output_slack} {
        set output_slack $value
      }
    }
    set allowed [expr {min($max_delay, -$slack + $margin, $output_slack - $margin)}]
    set gate [lindex [dict get $tree $leaf] 1]
    set arrival [get_property $pin arrival_max_rise]
    set wire [expr {$arrival - [lindex [dict get $tree $leaf] 2]}]
    set best ""
    set best_gain 0.0
    dict for {net entry} $tree {
      lassign $entry parent net_gate net_arrival
      if {$net_gate ne $gate || $net eq $leaf} continue
      set gain [expr {$net_arrival + $wire - $arrival}]
      if {$gain > $best_gain && $gain <= $allowed && ![clock_net_full $net] && [tap_distance $entry $term] <= $reach} {
        set best $net
        set best_gain $gain
      }
    }
    if {$best eq "" || $best_gain < $min_gain} {
      if {$allowed < 2 * $min_gain} {
        puts [format "Capture skew: %s ends a path at %.1f ps, outputs at %.1f ps, stays" $name $slack $output_slack]
        continue
      }

      # No later net in reach: a buffer of its own ahead of the clock pin
      set buffer [odb::dbInst_create $block $::capture_buffer capture_skew_buf_$::capture_skew_index]
      set branch [odb::dbNet_create $block capture_skew_net_$::capture_skew_index]
      incr ::capture_skew_index
      $branch setSigType CLOCK
      [$buffer findITerm A] connect [$term getNet]
      [$buffer findITerm Y] connect $branch
      lassign [$inst_db getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      move_clock_pin $term $branch
      incr moved
      puts [format "Capture skew: %s ends a path at %.1f ps, outputs at %.1f ps, behind a buffer of its own" \
        $name $slack $output_slack]
      continue
    }
    move_clock_pin $term [$block findNet $best]
    incr moved
    puts [format "Capture skew: %s ends a path at %.1f ps, outputs at %.1f ps, %.1f ps later on %s" \
      $name $slack $output_slack $best_gain $best]
  }
  set kept [settle_clock_moves 60]
  puts "Capture skew: $kept of $tried capture registers moved"
}

set ::capture_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set ::capture_skew_index 0
