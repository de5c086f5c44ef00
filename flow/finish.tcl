source flow/corners.tcl
source flow/constraints.tcl
source flow/reports.tcl
read_db $build/eco.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Filler
# Every empty site gets a decap or filler cell, so that the wells run unbroken
# from tap to tap. The filler takes the threshold implant of its neighbours, so
# each of the three flavours is offered (with RVT alone, DPL-0050 stops on SLVT).
set block [ord::get_db_block]
set fillers {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Final views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v

# Routed timing
# Parasitics extracted with the kit's rules, one set for both corners. The
# extraction drops the router's patches from the database, so it follows the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
report_design_area
report_tree_levels "routed"
report_clock_skew
report_summary "routed"
report_units "routed" min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

source flow/picture.tcl
write_picture_boxes $build/final.boxes
