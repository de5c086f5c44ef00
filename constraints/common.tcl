# Clocks, ports and crossings shared by the func, shift and bist modes

# Clocks
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have a typical view only, so their arcs take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# Board side of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Vector stream
set vec_inputs [get_ports {vec_valid vec_data* vec_last}]
set_input_delay {*}$core -max 400 $vec_inputs
set_input_delay {*}$core -min 0 $vec_inputs
set_output_delay {*}$core -max 400 [get_ports vec_ready]
set_output_delay {*}$core -min 0 [get_ports vec_ready]

# Readback stream
set rdb_inputs [get_ports {rdb_valid rdb_data* rdb_last}]
set_input_delay {*}$core -max 500 $rdb_inputs
set_input_delay {*}$core -min 0 $rdb_inputs
set_output_delay {*}$core -max 500 [get_ports rdb_ready]
set_output_delay {*}$core -min 0 [get_ports rdb_ready]

# Map stream
set map_outputs [get_ports {map_valid map_data* map_last map_record}]
set_input_delay {*}$core -max 450 [get_ports map_ready]
set_input_delay {*}$core -min 0 [get_ports map_ready]
set_output_delay {*}$core -max 450 $map_outputs
set_output_delay {*}$core -min 0 $map_outputs

# Model result
set mdl_outputs [get_ports {mdl_valid mdl_data*}]
set_input_delay {*}$core -max 500 [get_ports mdl_ready]
set_input_delay {*}$core -min 0 [get_ports mdl_ready]
set_output_delay {*}$core -max 500 $mdl_outputs
set_output_delay {*}$core -min 0 $mdl_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Test ports
# The scan outputs are gated by scan_en, so outside shift they stay low. Chain 15
# carries the ring node's registers and times against ring_clk.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$core -max 500 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail}]

# Asynchronous resets
# Each reset reaches only the asynchronous clear of its two-flop synchronizer. Its
# release is bounded like the crossings below.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A clear that releases through a synchronizer needs no removal check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# BIST request
# An asynchronous level from the test controller, caught by a two-flop synchronizer on
# clk. Only the synchronizer's output is used. The input delay only ties the pin to clk
# so that the path is checked at all, and the bound keeps the edge within a core period.
set_input_delay {*}$core 0 [get_ports bist_en]
set_max_delay 1000 -ignore_clock_latency -from [get_ports bist_en] -to [get_pins u_bist_sync.stage1_q*/D]
# A synchronizer's first stage needs no hold check
set_false_path -hold -from [get_ports bist_en] -to [get_pins u_bist_sync.stage1_q*/D]

# Command request, ring to core
# A level held until acknowledged and caught by a two-flop synchronizer. The bound
# keeps it within a core period of the configuration below.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_pass_ctrl.u_req_sync.stage1_q*/D]
# A synchronizer's first stage needs no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_pass_ctrl.u_req_sync.stage1_q*/D]

# Command configuration, ring to core
# The ring node's shadow registers are loaded a ring cycle before the request rises
# and hold until the acknowledge returns. The core samples them only while its
# synchronized request is high, and the bound keeps them settled by then.
set_max_delay 1000 -ignore_clock_latency -from [get_cells cmd_cfg*] -to [get_clocks clk]
# The shadow registers are stable whenever the core samples them
set_false_path -hold -from [get_cells cmd_cfg*] -to [get_clocks clk]

# Command acknowledge, core to ring
# A level held until the request falls and caught by a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_ring_node.u_ack_sync.stage1_q*/D]
# A synchronizer's first stage needs no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins u_ring_node.u_ack_sync.stage1_q*/D]

# Command aborted, core to ring
# Set on the edge that raises the acknowledge and held with it. Its own synchronizer
# is read a ring cycle after the acknowledge is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_ring_node.u_aborted_sync.stage1_q*/D]
# A synchronizer's first stage needs no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins u_ring_node.u_aborted_sync.stage1_q*/D]
