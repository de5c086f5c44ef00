source flow/platform.tcl
set build $::env(BUILD_DIR)
# Detailed routing takes ROUTE_THREADS (eight by default). P10a's first pass took 45
# minutes at eight threads and P12b's as long at twelve, which held 43 GB of the
# machine's 47, so eight leave room for a placement beside the route.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
# The route starts from the global route. Started on P10a's routed database instead
# (17,626 violations), the router's first pass took 28 minutes and left 19,048, and
# its second 30 minutes and left 19,048: it does not mend the wires that it reads in.
read_db $build/route_global.odb

# Detailed route
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
# ROUTE_PASSES bounds the router's passes (64 by default). P10a's first pass left
# 63,062 violations and its second was no faster, so a run that must end in a set
# time takes fewer and keeps what they leave.
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $passes

# Antennas after the final wires
set antenna_count [check_antennas -report_file $build/route_antennas.rpt]
puts "Route: $antenna_count nets break an antenna rule"

report_design_area
write_db $build/route.odb
