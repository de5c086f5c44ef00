# One mode's constraints as signed off, with every object and reference resolved
source flow/corners.tcl
source flow/constraints.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
read_db $build/final.odb
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef

# The port budgets refer to the register nearest the mean clock arrival at both
# corners, which the written file names as its reference pin.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $views/tradewind_$mode.sdc
