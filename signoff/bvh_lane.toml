include = "signoff/bvh_lane.limits.toml"
design = "designs/bvh_lane.json"

[files]
synth = "build/bvh_lane/1_synth.v"
odb = "build/bvh_lane/6_final.odb"
gds = "build/bvh_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvh_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvh_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# the lane's own ports, which the top's testbench reaches only through the spine
[[extra_bench]]
top = "bvh_lane_tb"
files = ["tb/bvh_lane_tb.sv"]
plusargs = ["+test=build", "+test=reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by the flow after placement"

# one budget set for all four placements: the top takes 60% of the period on
# every boundary path and the lane 40%
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
