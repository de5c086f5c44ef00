# Design at TT with its parasitics and the activity of one window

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
