# Liberty at the slow and fast corners, for the stages from the clock tree on
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

# The SRAMs have one view, which serves both corners
suppress_message STA 1212
define_corners ss ff
foreach lib [concat [liberty_files SS] $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat [liberty_files FF] $macro_libs] {
  read_liberty -corner ff $lib
}
