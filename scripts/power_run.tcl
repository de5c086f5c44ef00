# Standard-cell power at TT for one activity file

source scripts/power_setup.tcl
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
