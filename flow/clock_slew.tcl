# Clock nets over the slew limit
# The tree builder leaves a few leaf nets that span 60 to 120 um with one buffer, whose
# far registers see 100 ps and more of slew at SS on placement parasitics, and
# repair_clock_nets does not mend them. Each such net's driver is first sized up; a
# net whose driver is already the largest buffer, or a clock gate, is split in two
# halves across its longer side, each behind a buffer of its own, so that both halves
# keep the same delay.

proc clock_net_over {net limit} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[get_property [sta_pin $term] slew_max] > $limit} {
      return 1
    }
  }
  return 0
}

proc repair_clock_slew {limit rounds} {
  set block [ord::get_db_block]
  set larger {
    BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  }
  set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement

    # Nets with a register clock pin over the limit
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
    if {![dict size $nets]} break
    set sized 0
    set split 0
    dict for {name net} $nets {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} continue
      set master [[$driver getMaster] getName]
      if {[dict exists $larger $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        incr sized
        continue
      }

      # Split across the longer side
      set sinks {}
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        lappend sinks [list $x $y $term]
      }
      if {[llength $sinks] < 2} continue
      set box [$net getTermBBox]
      set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
      set sinks [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sinks] / 2}]
      foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          lassign $sink x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $group]
        set buffer [odb::dbInst_create $block $split_master clkslew_buf_$::clock_slew_index]
        set branch [odb::dbNet_create $block clkslew_net_$::clock_slew_index]
        incr ::clock_slew_index
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach sink $group {
          set term [lindex $sink 2]
          $term disconnect
          $term connect $branch
        }
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
      }
      incr split
    }
    global_connect
    puts "Clock slew, round $round: [dict size $nets] nets over $limit ps, $sized drivers sized up, $split nets split"
  }
  estimate_parasitics -placement
}

set ::clock_slew_index 0
