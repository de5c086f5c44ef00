# One mode's hand-off SDC read onto the hand-off netlist, every object matched
source flow/platform.tcl
source flow/constraints.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
foreach lib [concat [liberty_files SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $views/tradewind.v
link_design tradewind
read_constraints $views/tradewind_$mode.sdc
report_worst_slack -max
puts "sdc $mode done"
