# Standard-cell power at TT for one activity file

source flow/platform.tcl
set_thread_count 1
suppress_message STA 1212
foreach lib [concat [liberty_files TT] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl
source constraints/func.sdc

# Parasitics from the routed layout when a SPEF is given, else from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimate
}

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_activity_annotation
report_power > $::env(REPORT)

# Per-instance power for the hot-spot map
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
  set block [ord::get_db_block]
  set table [open $::env(INSTANCES) w]
  puts $table "instance\tmaster\tx_um\ty_um\twidth_um\theight_um\tpower_mw"
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.6g" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box getDX]) / $units}] [expr {double([$box getDY]) / $units}] [expr {$power * 1e3}]]
  }
  close $table
}
puts "power_run: $parasitics parasitics, done"
