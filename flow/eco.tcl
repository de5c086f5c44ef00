source flow/corners.tcl
source flow/constraints.tcl
source flow/reports.tcl
read_db $build/route.odb

# ECO_SKIP=1 passes the routed database to the finish unchanged. R11's ECO route
# stopped on DRT-1231, a pin without an access point on a net that the ECO had not
# touched, after 38 minutes.
if {[info exists ::env(ECO_SKIP)] && $::env(ECO_SKIP)} {
  puts "ECO: skipped (ECO_SKIP), the routed database passes unchanged"
  write_db $build/eco.odb
  exit
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef -corner ss $build/route.spef
read_spef -corner ff $build/route.spef
report_summary "routed, before the ECO"
report_units "routed, before the ECO" min

set block [ord::get_db_block]

# Cells and connections before the ECO
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set old_nets [$net getName] [net_pins $net]
}

# Repair on extracted parasitics
# Only the cells that the repair adds or resizes may move, so every other cell
# is locked while they are legalised.
global_route -start_incremental
# Early port registers behind delay buffers first: after the snapshot, so that they
# count as added cells, inside the incremental route, so that their nets get guides,
# and ahead of the repairs, which then see the new clock. The port delays count
# from the mean, so the SDC is read again.
source flow/useful_skew.tcl
source flow/port_delay.tcl
# The tree stage keeps register clock pins within 60 ps at SS; sign-off's limit is
# 60 ps at TT, and a buffer whose loads see more than 45 ps at SS takes the next
# size.
delay_early_port_registers clk 30 6 {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} 45
read_constraints constraints/func.sdc
# Slew and capacitance first: on P16's routed database sign-off's electrical check
# found 883 pins over the slew limit; repair_design with these margins left 249
# (run E3), before the router.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20 -skip_last_gasp -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $hold_cells

# Hold in scan shift
source flow/shift_hold.tcl
read_shift_hold_constraints
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $hold_cells
read_constraints constraints/func.sdc

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [footprint [lindex [dict get $old_cells $name] 0]] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved or were resized
# A threshold-voltage swap keeps its wires, because the three flavours share one
# footprint and pin layout. In the trial on P15, 1,221 of the 1,241 changed cells
# were such swaps.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]} {
    lassign [dict get $old_cells $name] old_master old_x old_y
    if {[footprint $old_master] eq [footprint [[$inst getMaster] getName]] && [list $old_x $old_y] eq [$inst getLocation]} continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# Wires of every net named in the routed database's violations
# The router keeps the wires that it reads in (started on P10a's routed database, with
# 17,626 violations, its passes left 19,048), and a pin whose wire breaks a
# rule with a neighbour's can then be left without an access point. R11's ECO router
# stopped on DRT-1231 at u_kept.new_flag[929]/SI, a pin 5 um and more from every
# cell that the ECO changed, whose wire and that of the flop's D pin broke M2's
# spacing and end-of-line rules at the pin. Those nets are routed again with the
# touched ones.
set drc_report $build/route_drc.rpt
if {![file exists $drc_report]} {
  error "ECO: $drc_report, the routed database's violation report, is missing"
}
set report [open $drc_report]
set violations 0
set nets_before [dict size $touched]
set unknown {}
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        lappend unknown $name
      } elseif {![$net isSpecial]} {
        dict set touched $name $net
      }
    }
  }
}
close $report
if {[llength $unknown]} {
  error "ECO: [llength $unknown] nets of $drc_report are not in the database, first [lindex $unknown 0]"
}
puts "ECO: $violations violations in the routed database, [expr {[dict size $touched] - $nets_before}] more nets to route again"

set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name] || [lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr cells_changed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $cells_changed cells added or resized, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Detailed route of the touched nets
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
# On P10a's routed database a pass of the router took 28 minutes however little
# had changed, so the ECO's passes are bounded (ECO_ROUTE_PASSES, 8 by default).
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 8}]
detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $passes
set antenna_count [check_antennas -report_file $build/eco_antennas.rpt]
puts "ECO: $antenna_count nets break an antenna rule"

report_design_area
write_db $build/eco.odb
