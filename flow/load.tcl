# Liberty and threads for every OpenROAD stage
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

suppress_message STA 1212
foreach lib [concat [liberty_files SS] $macro_libs] {
  read_liberty $lib
}
