# Timing model of the final netlist at one corner
source flow/platform.tcl
source flow/constraints.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# One corner alone, because with several loaded the fast model got the slow
# corner's clock-to-output. The SRAMs have only their typical view.
suppress_message STA 1212
foreach lib [concat [liberty_files [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/final.v
link_design tradewind
read_spef $build/final.spef

# Functional constraints without the board driver
# write_timing_model would add the clock port's board driver to every arc (70 ps at SS
# on P10a), so the model is made from the written func constraints less set_driving_cell.
set sdc [open $views/tradewind_func.sdc r]
set model_sdc [open $build/view_model_$corner.sdc w]
foreach line [split [read $sdc] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $model_sdc $line
  }
}
close $sdc
close $model_sdc
read_constraints $build/view_model_$corner.sdc

report_worst_slack -max
report_worst_slack -min

# write_timing_model leaves out the derates and the clock uncertainty, and gives
# each output one clock-to-output arc from the late paths.
write_timing_model -library_name tradewind_$corner -cell_name tradewind $views/tradewind_$corner.lib
