# Port registers behind delay buffers, on extracted parasitics
# Sign-off holds every register on a port path within 50 ps of the clock's mean
# arrival at every corner. On R11's routed database the stream input's registers
# along the west edge, on leaf nets close to the root, arrived up to 95.5 ps before
# the mean at SS (vec_port[39] at 404.8 ps against 500.3), while no port register
# arrived more than 9 ps after it. The tree stage balanced them to 56.1 ps on
# estimated wires, and the routed clock wires of the deeper branches took the mean
# further away. Moves to other taps can't reach the mean from the edge, so here each
# leaf net's early port registers are moved behind a buffer of their own, one level
# at a time, while the earliest of them lies more than target ps before the mean at
# any corner. Only those clock pins move: the other sinks of the leaf keep their arrival.
# Needs useful_skew.tcl (port_registers, clock_net_slew) and the functional SDC.
set ::port_delay_index 0

# {register {corner ps}}: each port register's latency less the clock's mean, both as
# sign-off measures them (the active edge midway between early and late, by corner).
# The tree stage's balance reads arrival_max_rise instead, the late arrival, which on
# R11's routed database lay about 40 ps after that midway point.
proc port_register_offsets {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {register term} $registers {
    set pin [sta_pin $term]
    if {![dict exists $pins $pin]} {
      error "Port delay: $register has no latency on $clock"
    }
    dict for {corner time} [dict get $pins $pin] {
      dict set offsets $register $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return [list $means $offsets]
}

# Earliest and latest port register, ps from the mean, over the corners
proc port_register_spread {offsets} {
  set early 0.0
  set late 0.0
  dict for {register corners} $offsets {
    dict for {corner offset} $corners {
      set early [expr {max($early, -$offset)}]
      set late [expr {max($late, $offset)}]
    }
  }
  return [list $early $late]
}

# Worst slew at SS over the port registers' clock pins, ps
proc port_register_slew {registers} {
  set worst 0.0
  dict for {register term} $registers {
    set worst [expr {max($worst, [get_property [sta_pin $term] slew_max])}]
  }
  return $worst
}

# cells: the buffer sizes, smallest first
proc delay_early_port_registers {clock target max_levels cells slew_limit} {
  set registers [port_registers $clock]
  set resized 0
  lassign [port_register_offsets $clock $registers] means offsets
  lassign [port_register_spread $offsets] early_before late_before
  set slew_before [port_register_slew $registers]
  set mean_before [expr {[dict get $means [lindex [dict keys $means] 0]] * 1e12}]
  set buffers 0
  for {set level 1} {$level <= $max_levels} {incr level} {
    set groups [dict create]
    set register_names [dict create]
    dict for {register corners} $offsets {
      if {[tcl::mathfunc::min {*}[dict values $corners]] < -$target} {
        set term [dict get $registers $register]
        dict lappend groups [[$term getNet] getName] [sta_pin $term]
        dict lappend register_names [[$term getNet] getName] $register
      }
    }
    if {![dict size $groups]} break
    dict for {net pins} $groups {
      set index [incr ::port_delay_index]
      insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets $net] -load_pins $pins \
        -buffer_name port_delay_$index -net_name port_delay_net_$index
      incr buffers
      # A buffer whose loads see more than slew_limit ps at SS takes the next size.
      # insert_buffer may append to the names that it is given, so the buffer is
      # found among the registers' new drivers.
      set buffer [[[dict get $registers [lindex [dict get $register_names $net] 0]] getNet] getFirstOutput]
      set buffer [$buffer getInst]
      if {![string match port_delay_$index* [$buffer getName]]} {
        error "Port delay: [$buffer getName] drives the registers of $net, not the new buffer"
      }
      set size 0
      while {[clock_net_slew [[$buffer findITerm Y] getNet]] > $slew_limit && $size < [llength $cells] - 1} {
        replace_cell [get_cells [$buffer getName]] [lindex $cells [incr size]]
        incr resized
      }
    }
    puts "Port delay: level $level, [dict size $groups] leaf nets with port registers over $target ps early"
    lassign [port_register_offsets $clock $registers] means offsets
  }
  lassign [port_register_spread $offsets] early_after late_after
  puts [format "Port delay: worst clock pin slew at the port registers %.1f ps at SS, %.1f before" \
    [port_register_slew $registers] $slew_before]
  set mean_after [expr {[dict get $means [lindex [dict keys $means] 0]] * 1e12}]
  puts [format "Port delay: %d port registers on %s, earliest %.1f ps before the mean and latest %.1f after, then %.1f and %.1f with %d buffers (%d resizes over %s ps of slew); mean at %s %.1f ps, then %.1f" \
    [dict size $registers] $clock $early_before $late_before $early_after $late_after $buffers $resized $slew_limit [lindex [dict keys $means] 0] $mean_before $mean_after]
  return $buffers
}
