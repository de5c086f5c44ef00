kind = "block"
kit = "asap7"
# ceiling at twice the planned 51,000 cells, because synthesis settings alone move the count by half
cells = 102000

[limits]
# 3% of the supply at 1.25 times full-load power is 2.4% at the measured full-load power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[timing]
# crossings and asynchronous inputs within one core period
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# a link's budget holds for its valid, data and ready alike
[[timing.port]]
name = "vec_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rdb_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "map_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mdl_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# full load is pass 1 of the busy workload scene
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_128x64 = 0.8
fakeregfile_128x64 = 0.8

# one group a cycle, plus the extra cycles of groups with more than two merges
[[goal]]
figure = "bench_vector_rate_permille"
min = 995

# Outline at RTL freeze. The frozen design routes to 24,000 to 24,700 um2 of cells
# and macros, so 54% utilization gives a core of 44,450 to 45,750 um2 with the west
# and east edges 1.4 times the others, and a die of 46,300 to 47,700 um2 with the
# 2.16 um core margin.
[[goal]]
figure = "die_area_um2"
min = 44000
max = 47700
