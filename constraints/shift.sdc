# Scan shift mode, both clocks at 100 MHz
set clock_period 10000

# Scan shift on
set_case_analysis 1 [get_ports scan_en]
# Every clock gate open
set_case_analysis 1 [get_ports test_mode]
# Memory BIST idle
set_case_analysis 0 [get_ports bist_en]

source constraints/common.tcl

# Scan inputs
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
