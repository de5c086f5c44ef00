# Port timing of the block itself at one corner, from the hand-off netlist, SPEF and func constraints
source flow/platform.tcl
source flow/constraints.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
foreach lib [concat [liberty_files [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
read_verilog $views/tradewind.v
link_design tradewind
read_spef $views/tradewind_$corner.spef
read_constraints $views/tradewind_func.sdc

# Worst slack of every link port that reaches the logic, and the clock arrival at
# the reference register, where an input path starts less its input delay
set ports {}
foreach port [get_ports {vec_* rdb_* map_* mdl_*}] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
  if {[get_property $port direction] eq "output" || [llength $loads]} {
    lappend ports $port
  }
}
proc report_ports {analysis} {
  global ports
  foreach port $ports {
    foreach min_max {max min} {
      set slack [get_property $port slack_$min_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        puts [format "block %s %s %s %.2f" $analysis [get_full_name $port] $min_max $slack]
      }
    }
  }
  foreach min_max {max min} {
    set path [lindex [find_timing_paths -from [get_ports {vec_data[0]}] -path_delay $min_max] 0]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    puts [format "block %s start %s %.2f" $analysis $min_max $start]
  }
}
report_ports signoff

# Without on-chip variation
# write_timing_model leaves out the derates and the clock uncertainty, so the
# models compare with the block's own timing without the derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fake*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fake*]
report_ports nominal
puts "block done"
