include = "signoff/bvh_lane.limits.toml"
design = "designs/bvh_lane_eco.json"

[files]
synth = "build/eco/bvh_lane/1_synth.v"
odb = "build/eco/bvh_lane/6_final.odb"
gds = "build/eco/bvh_lane/6_final.gds"

# the ECO goes in on the routed lane of the frozen design
[frozen]
start = "build/bvh_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's floorplan, pin placement and the lane abstract are those of the frozen lane, so the parity ECO keeps its ports, pin shapes, pin order and outline (Flaxen-BVH requirements, ECO)"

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

# the parity cases: one error injected into a stored node word, with the
# injection hook of the SRAM model compiled in
[[extra_bench]]
top = "parity_tb"
files = ["build/eco/rtl/common/bvh_sram_64x28.sv", "build/eco/rtl/top/*.sv", "tb/bvh_tb_l2.sv", "tb/bvh_tb_ring.sv",
         "tests/parity/parity_tb.sv"]
defines = ["PARITY_FLIP"]
plusargs = ["+case=pack_field0", "+case=pack_field1", "+case=pack_field2", "+case=pack_field3",
            "+case=refit_field0", "+case=refit_field1", "+case=refit_field2", "+case=refit_field3",
            "+case=pack_parity", "+case=pack_double", "+case=refit_forwarded", "+case=prior_error"]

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

# At most 3% of the frozen lane's instances may change. The frozen count is the
# final count less the cells added plus those removed.
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3

# only the new cells are legalised, every cell of the routed lane stays in place
[[goal]]
figure = "cells_moved"
max = 0

# the tie cells of bits 103 to 100 of both node SRAMs, and nothing else
[[goal]]
figure = "cells_removed"
max = 8
