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
