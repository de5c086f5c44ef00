source flow/load.tcl
read_db $build/scan.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/constraints.tcl
read_constraints constraints/func.sdc

# Pins by connectivity
# The target density is 0.60. At 0.50 (P11c, P12a) the converged placement spread
# the units apart and placed 10 to 150 ps worse; at 0.60 in P08 the tree's 17,000
# hold buffers then packed the bins to 80-99%, but scan ordered by clock gate
# leaves about 2,400 (P12b).
set density 0.60
# Every cell is padded by one site on its right while the placer spreads them, so
# that bins of small cells, which carry the most pins per area, fill less. P15's
# densest bins held 19 to 21 pins per um2 where the router failed.
set padding {-pad_right 1}
global_placement -skip_io -density $density {*}$padding
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 7 -min_distance_in_tracks

# Timing-driven placement
# The timing passes' repair stays virtual. Its buffers join no group, so the placer
# kept them out of the label table's fence, and in P11c every buffer on the worst
# path lay outside it, with the path running 560 um up and down the fence.
# Placement's repair buffers the nets once the cells are in place.
# CI's placement (CI_PLACEMENT=1) serves only the structural checks, so it keeps
# the wirelength-driven placement above and leaves out this pass, which takes
# about 45 minutes on six cores.
set ci_placement [expr {[info exists ::env(CI_PLACEMENT)] && $::env(CI_PLACEMENT) eq "1"}]
if {!$ci_placement} {
  global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0 {*}$padding
}

# Scan chains
source flow/scan_stitch.tcl

# Constraint checks
check_constraints

report_design_area
write_db $build/place_global.odb
