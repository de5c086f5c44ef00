# Memory BIST mode
set clock_period 1000

# Memory BIST runs throughout this mode
set_case_analysis 1 [get_ports bist_en]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Scan inputs carry no data outside shift
set_case_analysis 0 [get_ports scan_in*]

source constraints/common.tcl
