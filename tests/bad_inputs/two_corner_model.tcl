# Bad input for scripts/check_views.sh: the FF model written with both corners loaded.
# BUILD_DIR=build/flow VIEWS_DIR=build/views BAD_LIB=/tmp/bad_views/tradewind_ff.lib openroad -exit tests/bad_inputs/two_corner_model.tcl
# after make views, with the other views linked beside it. On P10a's views the check then
# failed at FF: vec_ready's clock-to-output read 690 ps against 424, and every output
# group missed, up to 378 ps of hold slack hidden.
source flow/corners.tcl
source flow/constraints.tcl
read_db $build/final.odb
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
read_constraints $build/view_model_ff.sdc
write_timing_model -scene ff -library_name tradewind_ff -cell_name tradewind $::env(BAD_LIB)
