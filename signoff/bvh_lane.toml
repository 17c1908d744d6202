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

[[allow]]
what = "constant_output"
names = ["xo_data[225]", "xo_data[226]", "xo_data[227]", "xo_data[228]", "xo_data[229]", "xo_data[230]",
         "xo_data[231]", "xo_data[232]", "xo_data[233]", "xo_data[234]", "xo_data[235]", "xo_data[236]"]
reason = "no record that the lane sends on its second outbound channel uses that channel's bits 101 to 112, so the RTL drives them low"

[[allow]]
what = "unread_input"
names = ["xi_data[237]", "xi_data[246]", "xi_data[247]"]
reason = "no record that the lane takes from its second inbound channel uses that channel's bits 113, 122 and 123"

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
