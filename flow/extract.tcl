# Parasitics of the routed database for the ECO stage
# Extraction drops the router's patches from the database it runs on, so it
# runs here on a copy that is never written back.
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
