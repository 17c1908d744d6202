include = "signoff/flaxen_bvh.limits.toml"
design = "designs/flaxen_bvh.json"
patience = 4

[files]
synth = "build/flaxen_bvh/1_synth.v"
odb = "build/flaxen_bvh/6_final.odb"
gds = "build/flaxen_bvh/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flaxen_bvh.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flaxen_bvh.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "bvh_lane"
lef = "build/bvh_lane/bvh_lane.lef"
gds = "build/bvh_lane/6_final.gds"
lib = { slow = "build/bvh_lane/bvh_lane_slow.lib", typical = "build/bvh_lane/bvh_lane_typical.lib", fast = "build/bvh_lane/bvh_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by the flow after placement"

# scan ports take half the period in func, where scan_en holds them idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks and the asynchronous resets: driver and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# shift keeps the functional budgets on the functional ports, and scan ports
# take half of the 10 ns period
[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
