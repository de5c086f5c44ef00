# Functional mode
set clock_period 1000

# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Scan inputs carry no data outside shift
set_case_analysis 0 [get_ports scan_in*]

source constraints/common.tcl
