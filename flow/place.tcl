source flow/load.tcl
read_db $build/place_global.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/constraints.tcl
source flow/reports.tcl
read_constraints constraints/func.sdc
check_constraints

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so each of those gets a
# buffer ahead of all its loads.
buffer_ports -buffer_cell $port_buffer
foreach port [get_ports {scan_en test_mode scan_in*}] {
  set name [get_full_name $port]
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net $name -buffer_cell $port_buffer -buffer_name input_$label -net_name ${label}_buffered \
    -load_pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
}

# The scan outputs are constant under the functional case analysis, so buffer_ports
# leaves them to the scan_en gate (sign-off's port_buffers failed on all 16 in P10a).
# Each gets a buffer between its gate and the port.
foreach port [get_ports scan_out*] {
  set label [string map {[ _ ] {}} [get_full_name $port]]
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name output_$label -net_name ${label}_unbuffered
}

# Broadcast nets
# Synthesis's buffer chains on the nets of highest fanout are rebuilt as trees over
# their placed loads (flow/broadcast.tcl), before the electrical repair sizes them.
source flow/broadcast.tcl
buffer_broadcasts 48 24

# Electrical repair
# The functional SDC holds the test enables constant, and repair leaves a constant
# net alone, which left one port buffer driving every scan flop's SE pin. They
# are freed for this repair so that they get buffer trees, and held again after.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_constraints constraints/func.sdc

# Legal placement
# The fences of the label table and the labeller have served global placement.
# The legalizer cannot place their cells inside them (DPL-0017), so they are
# released here and their cells move only by their legalization distance.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set members [llength [[lindex [$region getGroups] 0] getInsts]]
  odb::dbRegion_destroy $region
  puts "Place: $name fence of $members cells released"
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Timing before repair
report_design_area
report_summary "placement before repair"

# Setup repair at SS
# Clocks are still ideal here, so the repair aims at the data paths alone and the
# tree stage repairs again once latencies are known. A repair call stops when its
# moves stop gaining, yet a new call on the legalized placement finds more (P12h:
# -113, -70, -55, -51 and -48 ps after the first five calls), so calls repeat until
# one gains less than 2 ps, at most six times. CI, which checks the placement and
# not its timing, sets REPAIR_CALLS to 0.
set calls [expr {[info exists ::env(REPAIR_CALLS)] ? $::env(REPAIR_CALLS) : 6}]
set slack_before [worst_slack -max]
for {set call 1} {$call <= $calls} {incr call} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  detailed_placement
  optimize_mirroring
  estimate_parasitics -placement
  set slack_after [worst_slack -max]
  puts [format "Place: repair call %d, worst slack %.1f ps" $call $slack_after]
  if {$slack_after >= 0 || $slack_after - $slack_before < 2} break
  set slack_before $slack_after
}
check_placement -verbose

# Reports at SS
report_design_area
report_summary "placement after repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Merge loop: the merge pair register through the table to the next label choice
report_checks -path_delay max -from [get_cells mg*] -to [get_cells u_labeler.*] -digits 1
report_checks -path_delay max -from [get_cells mg*] -to [get_cells u_labeler.u_alt.*] -digits 1

# Root gate enable
report_checks -path_delay max -to [get_pins u_cg_root.u_icg/ENA] -digits 1

source flow/picture.tcl
write_picture_boxes $build/place.boxes
write_db $build/place.odb
