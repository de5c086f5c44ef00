source flow/corners.tcl
source flow/constraints.tcl
source flow/reports.tcl
source flow/hold_mend.tcl
read_db $build/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints constraints/func.sdc
check_constraints

# Routing layers
# Signals stay on M2 to M7 and the tree on M4 to M7. M8 and M9 carry the grid alone.
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
# Capacity held back from the global router, heavier on the pin layers: R11's global
# route used M2 at 36% and M3 at 43% against 20 to 23% on M4 to M7, and its first
# detailed pass left 46,047 violations, 15,426 of them on M2 (11,619 end-of-line
# keep-outs) and 5,993 on M4, mostly in and beside the label table's fence. Guides
# that leave the densest gcells on M3 and above give the detailed router room for pin
# access on M2. R11 held back 0.25 on every layer.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-$top_layer 0.2

# Global route
# The tenth of the nets with the least slack are routed first and on the layers of
# least resistance. With the default order P15's global route read -297 ps before
# repair against -105 ps on placement parasitics; so routed it read -112 ps (run C3).
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/route_global_congestion.rpt -congestion_report_iter_step 5 \
  -resistance_aware -critical_nets_percentage 10 -verbose
estimate_parasitics -global_routing
report_summary "global route, before repair"
report_units "global route, before repair" min

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_global_congestion_design.rpt
estimate_parasitics -global_routing
# Setup, bounded as after the tree, in rounds on the rerouted nets
# R5's one repair reached -101.1 ps, and the incremental route of the nets that it and
# the hold repair changed took the worst path to -116.5 ps. So while a round gains,
# the worst paths are repaired again on the new routes and rerouted, at most three
# times (run R5B on R5's tree database: -116.5, -103.9 and -102.1 ps after the reroutes
# of its first three rounds, with hold still repaired after the first). The reroutes
# move the worst path both ways: R5C, this flow, read -110.1 ps before its rounds and
# -101.1 and -111.6 ps after its two (TNS -47.1 ns against R5's -53.6 ns), and the
# stage keeps what the last round left.
# A round counts as gaining against the end of the round before, since the first
# round's reroute can end below where it began.
for {set round 1} {$round <= 3} {incr round} {
  set before [worst_slack -max]
  repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20 -skip_last_gasp -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/route_global_congestion_round$round.rpt
  estimate_parasitics -global_routing
  set after [worst_slack -max]
  puts [format "Global route: setup round %d, worst slack %.1f to %.1f ps" $round $before $after]
  if {$round > 1 && $after - $before < 2} break
}

# Hold last, since the setup rounds take from it (R5B: -10.3 ps after them)
set ::hold_mend_parasitics -global_routing
bounded_hold_repair 10 1.5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_global_congestion_timing.rpt

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing unless the
# LEF changes. It runs to keep the step in the flow.
set antenna_count [check_antennas -report_file $build/route_global_antennas.rpt]
if {$antenna_count} {
  repair_antennas -iterations 3 -ratio_margin 30 -jumper_only
  check_placement -verbose
  set antenna_count [check_antennas -report_file $build/route_global_antennas.rpt]
}
puts "Global route: $antenna_count nets break an antenna rule"

# Reports at SS and FF
estimate_parasitics -global_routing
report_design_area
report_tree_levels "global route"
source flow/tree_reports.tcl
report_clock_pin_slew "global route"
report_clock_skew
report_summary "global route, after repair"
report_units "global route, after repair" min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

source flow/picture.tcl
write_picture_boxes $build/route_global.boxes
write_db $build/route_global.odb
