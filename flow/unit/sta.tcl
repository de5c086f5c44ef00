# Register-to-register timing of one unit at SS with ideal wires. Placement
# costs about 250 ps on the loops of this design, so a unit is ready for the
# full flow at about +250 ps here.
source flow/platform.tcl
set unit $::env(UNIT)
set out $::env(UNIT_DIR)

foreach lib [concat [liberty_files SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $out/$unit.v
link_design $unit

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_load 1 [all_outputs]
group_path -name internal -from [all_registers] -to [all_registers]

report_checks -group_path_count 1 -path_delay max -format end -sort_by_slack > $out/ends.txt
report_checks -path_group internal -path_delay max -fields {fanout cap slew} -digits 0 > $out/worst.txt
report_tns > $out/tns.txt
report_worst_slack -max > $out/wns.txt
report_worst_slack -max
