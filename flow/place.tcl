source flow/load.tcl
read_db $build/place_global.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source constraints/func.sdc

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so each of those gets a
# buffer ahead of all its loads.
buffer_ports -buffer_cell $port_buffer
foreach port [get_ports {scan_en test_mode bist_en scan_in*}] {
  set name [get_full_name $port]
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net $name -buffer_cell $port_buffer -buffer_name input_$label -net_name ${label}_buffered \
    -load_pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
# The label table's fence has served global placement. The legalizer cannot place
# its cells inside it (DPL-0017), so it is released here and the table's cells
# move only by their legalization distance.
set block [ord::get_db_block]
set region [$block findRegion label_table]
set members [llength [[lindex [$region getGroups] 0] getInsts]]
odb::dbRegion_destroy $region
puts "Place: label table fence of $members cells released"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports at SS
report_design_area
report_tns
report_wns
report_worst_slack -max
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
