source flow/load.tcl
read_db $build/scan.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Constraints
# Every object that the SDC names must exist, so its warnings stop the flow.
sta::redirect_string_begin
source constraints/func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "a constraint matches nothing"
}

# Pins by connectivity
set density 0.60
global_placement -skip_io -density $density
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

# Timing-driven placement
global_placement -timing_driven -routability_driven -density $density

# Scan chains
source flow/scan_stitch.tcl

# Constraint checks
# Only the two asynchronous resets may lack an input delay.
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
set missing {}
set section ""
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    if {![string match "input ports missing*" $section]} {
      lappend missing $section
    }
  } elseif {[string match "input ports missing*" $section] && [string trim $line] ni {"" rst_n ring_rst_n}} {
    lappend missing "input delay on [string trim $line]"
  }
}
if {[llength $missing]} {
  error "check_setup: [join $missing {, }]"
}

report_design_area
write_db $build/place_global.odb
