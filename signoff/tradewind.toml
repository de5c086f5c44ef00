include = ["signoff/tradewind.limits.toml", "signoff/tradewind.power.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The bump points that the grid stage finds on its M9 straps. The configuration
# must read from a clean checkout, so a copy stands beside it and is held to the
# built one.
[[rebuilt]]
committed = "signoff/tradewind.power.toml"
built = "build/flow/power_sources.toml"

# Scan chains are stitched into the RTL's scan ports during placement.
# Synthesis also joins test_mode into the test enable of every group clock gate
# that it infers from a load enable (flow/synth.tcl), a test point the RTL lacks:
# with test_mode high those registers load every cycle. The RTL comparison is made
# in functional mode with test_mode low; shift is tested by the project's scan
# shift simulation.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so the synthesized netlist has neither; synthesis joins test_mode into the test enable of the group clock gates it infers"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Ports that the specification's limits leave out. BIST status leaves with the
# east links' budget, and the clocks and resets come through the same board driver.
[[timing.port]]
name = "bist_*"
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

# In shift the functional links keep the budgets of func, against the 10 ns clock
[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rdb_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mdl_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["cmd_req", "cmd_ack", "cmd_aborted"]
reason = "the command handshake's request, acknowledge and aborted levels, each through a two-flop synchroniser in the receiving domain (specification, Command handshake)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset asserts asynchronously and is released through a two-flop synchroniser in its own domain (specification, Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
modes = ["func"]
reason = "bist_en is asynchronous to clk, and only the output of its two-flop synchroniser on clk (u_bist_sync) is used; shift and bist hold it by case analysis (specification, Command handshake)"

[[crossing]]
scheme = "qualified"
from = ["cmd_cfg"]
reason = "the command's configuration and seed are held by the ring node from a ring cycle before cmd_req rises until it has seen the acknowledge, and the core loads them only on a pass start, which follows from the synchronised cmd_req (specification, Command handshake)"

# Inputs that the core never reads
[[allow]]
what = "unread_input"
names = ["vec_last", "rdb_last"]
reason = "the core counts groups from the configured size, and the last flags are carried for the source's benefit only (specification, Frames and groups)"

[[allow]]
what = "unread_input"
names = ["rdb_data[42]", "rdb_data[43]", "rdb_data[44]", "rdb_data[45]", "rdb_data[90]", "rdb_data[91]", "rdb_data[92]", "rdb_data[93]", "rdb_data[138]", "rdb_data[139]", "rdb_data[140]", "rdb_data[141]", "rdb_data[186]", "rdb_data[187]", "rdb_data[188]", "rdb_data[189]", "rdb_data[234]", "rdb_data[235]", "rdb_data[236]", "rdb_data[237]", "rdb_data[282]", "rdb_data[283]", "rdb_data[284]", "rdb_data[285]", "rdb_data[330]", "rdb_data[331]", "rdb_data[332]", "rdb_data[333]", "rdb_data[378]", "rdb_data[379]", "rdb_data[380]", "rdb_data[381]"]
reason = "bits 10 to 13 of each readback label word (class, foreground and lane valid) are not used: passes 2 and 3 read only the label and pass fields, and a lane's validity comes from the frame width (specification, Kept flags)"
