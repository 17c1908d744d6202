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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by the flow after placement"
