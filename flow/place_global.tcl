source flow/load.tcl
read_db $build/scan.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/constraints.tcl
read_constraints constraints/func.sdc

# Pins by connectivity
# The target density is 0.50, near the cells' share of the rows (45%), so that the
# cells spread over the core. At 0.60 (P08) they packed to 60% and left a fifth of
# the rows empty, and the tree, hold and repair buffers then took the packed bins
# to 80-99%, where detailed routing broke.
set density 0.50
global_placement -skip_io -density $density
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

# Timing-driven placement
global_placement -timing_driven -routability_driven -density $density

# Scan chains
source flow/scan_stitch.tcl

# Constraint checks
check_constraints

report_design_area
write_db $build/place_global.odb
