name,figure,value
tradewind,bench_chain_rate_permille,952
tradewind,bench_fence_rate_permille,568
tradewind,bench_full_load_end_ns,10002
tradewind,bench_full_load_start_ns,1804
tradewind,bench_holes_rate_permille,640
tradewind,bench_idle_end_ns,7973
tradewind,bench_idle_start_ns,5972
tradewind,bench_preview_end_ns,9989
tradewind,bench_preview_start_ns,1804
tradewind,bench_rail_rate_permille,338
tradewind,bench_vector_rate_permille,999
tradewind,cell_area_um2,17183.8
tradewind,core_area_um2,45782.9
tradewind,die_area_um2,47677.6
tradewind,excepted_endpoints,1316
tradewind,exceptions,22
tradewind,hold_slack_ns,0.00252
tradewind,max_delays_ns,1
tradewind,period_ns,1
tradewind,power_mw,73.0463
tradewind,setup_slack_ns,-0.175706
tradewind,synth_cells,99850
tradewind,timed_endpoints,107712
tradewind,wire_length_um,1.05918e+06
