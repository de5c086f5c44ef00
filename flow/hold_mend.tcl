# Hold misses that repair_timing leaves
# On run R4's tree the first hold repair brought the worst miss from -77.7 ps to
# -34.4 ps at the scan input of g_lane[0].u_lane.model[27] within 730 iterations, and
# then went on adding buffers elsewhere for another 2,000 without moving it, although
# that path had 898 ps of setup slack, and neither -max_iterations nor -max_passes
# ended the loop. So each hold repair is bounded by its buffer count, and the
# endpoints that it leaves get delay cells of their own in front of the load pin,
# as many rounds as it takes. A pin is mended only while its setup slack stays
# above setup_floor. A pin that misses only the margin gets the smallest delay
# cell, and one that misses hold itself the largest: on R4's tree the bounded repair
# left 737 pins below its 15 ps margin, most of them above zero.

proc mend_hold {margin setup_floor rounds} {
  global hold_cells
  set small [lindex $hold_cells 0]
  set large [lindex $hold_cells end]
  set mended 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach pin [sta::endpoints] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} continue
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || abs($hold) > 1e20 || $hold >= $margin} continue
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup] && abs($setup) < 1e20 && $setup < $setup_floor} {
        puts [format "Hold mend: %s left at %.1f ps, setup slack %.1f ps" $name $hold $setup]
        continue
      }
      lappend pins [list $pin [expr {$hold < 0 ? $large : $small}]]
    }
    if {![llength $pins]} break
    foreach entry $pins {
      lassign $entry pin cell
      set net [get_nets -of_objects $pin]
      set index [incr ::hold_mend_index]
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
        -buffer_name hold_mend_$index -net_name hold_mend_net_$index
      incr mended
    }
    estimate_parasitics $::hold_mend_parasitics
    puts "Hold mend: round $round, [llength $pins] pins below $margin ps"
  }
  puts "Hold mend: $mended delay cells, worst hold now:"
  report_worst_slack -min -digits 1
}
set ::hold_mend_index 0
# Parasitics that the mend estimates after each round; global route sets -global_routing
set ::hold_mend_parasitics -placement

# A hold repair bounded at percent of the cells in buffers (R2's took 1.2%), then
# the mend. Reaching the bound (RSZ-0060) ends the repair; any other error stops the
# stage.
proc bounded_hold_repair {margin percent} {
  global hold_cells
  unset_dont_use $hold_cells
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair: stopped at its bound of $percent% of the cells in buffers"
  }
  set_dont_use $hold_cells
  mend_hold $margin 100 4
}
