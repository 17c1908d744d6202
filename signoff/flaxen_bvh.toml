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

# Bumps on a 50 um grid for each rail, VDD and VSS 25 um apart, over the M9
# straps, three feed points under each 16 um pad; the points are printed by
# flow/scripts/bumps.py for the die of 435.888 x 413.910 um.
[power]
sources.VDD = [
  ["M9", 13.30, 7.30], ["M9", 13.30, 13.30], ["M9", 13.30, 19.30], ["M9", 13.30, 57.30],
  ["M9", 13.30, 63.30], ["M9", 13.30, 69.30], ["M9", 13.30, 107.30], ["M9", 13.30, 113.30],
  ["M9", 13.30, 119.30], ["M9", 13.30, 157.30], ["M9", 13.30, 163.30], ["M9", 13.30, 169.30],
  ["M9", 13.30, 207.30], ["M9", 13.30, 213.30], ["M9", 13.30, 219.30], ["M9", 13.30, 257.30],
  ["M9", 13.30, 263.30], ["M9", 13.30, 269.30], ["M9", 13.30, 307.30], ["M9", 13.30, 313.30],
  ["M9", 13.30, 319.30], ["M9", 13.30, 357.30], ["M9", 13.30, 363.30], ["M9", 13.30, 369.30],
  ["M9", 63.30, 7.30], ["M9", 63.30, 13.30], ["M9", 63.30, 19.30], ["M9", 63.30, 57.30],
  ["M9", 63.30, 63.30], ["M9", 63.30, 69.30], ["M9", 63.30, 107.30], ["M9", 63.30, 113.30],
  ["M9", 63.30, 119.30], ["M9", 63.30, 157.30], ["M9", 63.30, 163.30], ["M9", 63.30, 169.30],
  ["M9", 63.30, 207.30], ["M9", 63.30, 213.30], ["M9", 63.30, 219.30], ["M9", 63.30, 257.30],
  ["M9", 63.30, 263.30], ["M9", 63.30, 269.30], ["M9", 63.30, 307.30], ["M9", 63.30, 313.30],
  ["M9", 63.30, 319.30], ["M9", 63.30, 357.30], ["M9", 63.30, 363.30], ["M9", 63.30, 369.30],
  ["M9", 113.30, 7.30], ["M9", 113.30, 13.30], ["M9", 113.30, 19.30], ["M9", 113.30, 57.30],
  ["M9", 113.30, 63.30], ["M9", 113.30, 69.30], ["M9", 113.30, 107.30], ["M9", 113.30, 113.30],
  ["M9", 113.30, 119.30], ["M9", 113.30, 157.30], ["M9", 113.30, 163.30], ["M9", 113.30, 169.30],
  ["M9", 113.30, 207.30], ["M9", 113.30, 213.30], ["M9", 113.30, 219.30], ["M9", 113.30, 257.30],
  ["M9", 113.30, 263.30], ["M9", 113.30, 269.30], ["M9", 113.30, 307.30], ["M9", 113.30, 313.30],
  ["M9", 113.30, 319.30], ["M9", 113.30, 357.30], ["M9", 113.30, 363.30], ["M9", 113.30, 369.30],
  ["M9", 163.30, 7.30], ["M9", 163.30, 13.30], ["M9", 163.30, 19.30], ["M9", 163.30, 57.30],
  ["M9", 163.30, 63.30], ["M9", 163.30, 69.30], ["M9", 163.30, 107.30], ["M9", 163.30, 113.30],
  ["M9", 163.30, 119.30], ["M9", 163.30, 157.30], ["M9", 163.30, 163.30], ["M9", 163.30, 169.30],
  ["M9", 163.30, 207.30], ["M9", 163.30, 213.30], ["M9", 163.30, 219.30], ["M9", 163.30, 257.30],
  ["M9", 163.30, 263.30], ["M9", 163.30, 269.30], ["M9", 163.30, 307.30], ["M9", 163.30, 313.30],
  ["M9", 163.30, 319.30], ["M9", 163.30, 357.30], ["M9", 163.30, 363.30], ["M9", 163.30, 369.30],
  ["M9", 213.30, 7.30], ["M9", 213.30, 13.30], ["M9", 213.30, 19.30], ["M9", 213.30, 57.30],
  ["M9", 213.30, 63.30], ["M9", 213.30, 69.30], ["M9", 213.30, 107.30], ["M9", 213.30, 113.30],
  ["M9", 213.30, 119.30], ["M9", 213.30, 157.30], ["M9", 213.30, 163.30], ["M9", 213.30, 169.30],
  ["M9", 213.30, 207.30], ["M9", 213.30, 213.30], ["M9", 213.30, 219.30], ["M9", 213.30, 257.30],
  ["M9", 213.30, 263.30], ["M9", 213.30, 269.30], ["M9", 213.30, 307.30], ["M9", 213.30, 313.30],
  ["M9", 213.30, 319.30], ["M9", 213.30, 357.30], ["M9", 213.30, 363.30], ["M9", 213.30, 369.30],
  ["M9", 263.30, 7.30], ["M9", 263.30, 13.30], ["M9", 263.30, 19.30], ["M9", 263.30, 57.30],
  ["M9", 263.30, 63.30], ["M9", 263.30, 69.30], ["M9", 263.30, 107.30], ["M9", 263.30, 113.30],
  ["M9", 263.30, 119.30], ["M9", 263.30, 157.30], ["M9", 263.30, 163.30], ["M9", 263.30, 169.30],
  ["M9", 263.30, 207.30], ["M9", 263.30, 213.30], ["M9", 263.30, 219.30], ["M9", 263.30, 257.30],
  ["M9", 263.30, 263.30], ["M9", 263.30, 269.30], ["M9", 263.30, 307.30], ["M9", 263.30, 313.30],
  ["M9", 263.30, 319.30], ["M9", 263.30, 357.30], ["M9", 263.30, 363.30], ["M9", 263.30, 369.30],
  ["M9", 313.30, 7.30], ["M9", 313.30, 13.30], ["M9", 313.30, 19.30], ["M9", 313.30, 57.30],
  ["M9", 313.30, 63.30], ["M9", 313.30, 69.30], ["M9", 313.30, 107.30], ["M9", 313.30, 113.30],
  ["M9", 313.30, 119.30], ["M9", 313.30, 157.30], ["M9", 313.30, 163.30], ["M9", 313.30, 169.30],
  ["M9", 313.30, 207.30], ["M9", 313.30, 213.30], ["M9", 313.30, 219.30], ["M9", 313.30, 257.30],
  ["M9", 313.30, 263.30], ["M9", 313.30, 269.30], ["M9", 313.30, 307.30], ["M9", 313.30, 313.30],
  ["M9", 313.30, 319.30], ["M9", 313.30, 357.30], ["M9", 313.30, 363.30], ["M9", 313.30, 369.30],
  ["M9", 363.30, 7.30], ["M9", 363.30, 13.30], ["M9", 363.30, 19.30], ["M9", 363.30, 57.30],
  ["M9", 363.30, 63.30], ["M9", 363.30, 69.30], ["M9", 363.30, 107.30], ["M9", 363.30, 113.30],
  ["M9", 363.30, 119.30], ["M9", 363.30, 157.30], ["M9", 363.30, 163.30], ["M9", 363.30, 169.30],
  ["M9", 363.30, 207.30], ["M9", 363.30, 213.30], ["M9", 363.30, 219.30], ["M9", 363.30, 257.30],
  ["M9", 363.30, 263.30], ["M9", 363.30, 269.30], ["M9", 363.30, 307.30], ["M9", 363.30, 313.30],
  ["M9", 363.30, 319.30], ["M9", 363.30, 357.30], ["M9", 363.30, 363.30], ["M9", 363.30, 369.30],
  ["M9", 413.30, 7.30], ["M9", 413.30, 13.30], ["M9", 413.30, 19.30], ["M9", 413.30, 57.30],
  ["M9", 413.30, 63.30], ["M9", 413.30, 69.30], ["M9", 413.30, 107.30], ["M9", 413.30, 113.30],
  ["M9", 413.30, 119.30], ["M9", 413.30, 157.30], ["M9", 413.30, 163.30], ["M9", 413.30, 169.30],
  ["M9", 413.30, 207.30], ["M9", 413.30, 213.30], ["M9", 413.30, 219.30], ["M9", 413.30, 257.30],
  ["M9", 413.30, 263.30], ["M9", 413.30, 269.30], ["M9", 413.30, 307.30], ["M9", 413.30, 313.30],
  ["M9", 413.30, 319.30], ["M9", 413.30, 357.30], ["M9", 413.30, 363.30], ["M9", 413.30, 369.30],
]
sources.VSS = [
  ["M9", 38.30, 32.30], ["M9", 38.30, 38.30], ["M9", 38.30, 44.30], ["M9", 38.30, 82.30],
  ["M9", 38.30, 88.30], ["M9", 38.30, 94.30], ["M9", 38.30, 132.30], ["M9", 38.30, 138.30],
  ["M9", 38.30, 144.30], ["M9", 38.30, 182.30], ["M9", 38.30, 188.30], ["M9", 38.30, 194.30],
  ["M9", 38.30, 232.30], ["M9", 38.30, 238.30], ["M9", 38.30, 244.30], ["M9", 38.30, 282.30],
  ["M9", 38.30, 288.30], ["M9", 38.30, 294.30], ["M9", 38.30, 332.30], ["M9", 38.30, 338.30],
  ["M9", 38.30, 344.30], ["M9", 38.30, 382.30], ["M9", 38.30, 388.30], ["M9", 38.30, 394.30],
  ["M9", 88.30, 32.30], ["M9", 88.30, 38.30], ["M9", 88.30, 44.30], ["M9", 88.30, 82.30],
  ["M9", 88.30, 88.30], ["M9", 88.30, 94.30], ["M9", 88.30, 132.30], ["M9", 88.30, 138.30],
  ["M9", 88.30, 144.30], ["M9", 88.30, 182.30], ["M9", 88.30, 188.30], ["M9", 88.30, 194.30],
  ["M9", 88.30, 232.30], ["M9", 88.30, 238.30], ["M9", 88.30, 244.30], ["M9", 88.30, 282.30],
  ["M9", 88.30, 288.30], ["M9", 88.30, 294.30], ["M9", 88.30, 332.30], ["M9", 88.30, 338.30],
  ["M9", 88.30, 344.30], ["M9", 88.30, 382.30], ["M9", 88.30, 388.30], ["M9", 88.30, 394.30],
  ["M9", 138.30, 32.30], ["M9", 138.30, 38.30], ["M9", 138.30, 44.30], ["M9", 138.30, 82.30],
  ["M9", 138.30, 88.30], ["M9", 138.30, 94.30], ["M9", 138.30, 132.30], ["M9", 138.30, 138.30],
  ["M9", 138.30, 144.30], ["M9", 138.30, 182.30], ["M9", 138.30, 188.30], ["M9", 138.30, 194.30],
  ["M9", 138.30, 232.30], ["M9", 138.30, 238.30], ["M9", 138.30, 244.30], ["M9", 138.30, 282.30],
  ["M9", 138.30, 288.30], ["M9", 138.30, 294.30], ["M9", 138.30, 332.30], ["M9", 138.30, 338.30],
  ["M9", 138.30, 344.30], ["M9", 138.30, 382.30], ["M9", 138.30, 388.30], ["M9", 138.30, 394.30],
  ["M9", 188.30, 32.30], ["M9", 188.30, 38.30], ["M9", 188.30, 44.30], ["M9", 188.30, 82.30],
  ["M9", 188.30, 88.30], ["M9", 188.30, 94.30], ["M9", 188.30, 132.30], ["M9", 188.30, 138.30],
  ["M9", 188.30, 144.30], ["M9", 188.30, 182.30], ["M9", 188.30, 188.30], ["M9", 188.30, 194.30],
  ["M9", 188.30, 232.30], ["M9", 188.30, 238.30], ["M9", 188.30, 244.30], ["M9", 188.30, 282.30],
  ["M9", 188.30, 288.30], ["M9", 188.30, 294.30], ["M9", 188.30, 332.30], ["M9", 188.30, 338.30],
  ["M9", 188.30, 344.30], ["M9", 188.30, 382.30], ["M9", 188.30, 388.30], ["M9", 188.30, 394.30],
  ["M9", 238.30, 32.30], ["M9", 238.30, 38.30], ["M9", 238.30, 44.30], ["M9", 238.30, 82.30],
  ["M9", 238.30, 88.30], ["M9", 238.30, 94.30], ["M9", 238.30, 132.30], ["M9", 238.30, 138.30],
  ["M9", 238.30, 144.30], ["M9", 238.30, 182.30], ["M9", 238.30, 188.30], ["M9", 238.30, 194.30],
  ["M9", 238.30, 232.30], ["M9", 238.30, 238.30], ["M9", 238.30, 244.30], ["M9", 238.30, 282.30],
  ["M9", 238.30, 288.30], ["M9", 238.30, 294.30], ["M9", 238.30, 332.30], ["M9", 238.30, 338.30],
  ["M9", 238.30, 344.30], ["M9", 238.30, 382.30], ["M9", 238.30, 388.30], ["M9", 238.30, 394.30],
  ["M9", 288.30, 32.30], ["M9", 288.30, 38.30], ["M9", 288.30, 44.30], ["M9", 288.30, 82.30],
  ["M9", 288.30, 88.30], ["M9", 288.30, 94.30], ["M9", 288.30, 132.30], ["M9", 288.30, 138.30],
  ["M9", 288.30, 144.30], ["M9", 288.30, 182.30], ["M9", 288.30, 188.30], ["M9", 288.30, 194.30],
  ["M9", 288.30, 232.30], ["M9", 288.30, 238.30], ["M9", 288.30, 244.30], ["M9", 288.30, 282.30],
  ["M9", 288.30, 288.30], ["M9", 288.30, 294.30], ["M9", 288.30, 332.30], ["M9", 288.30, 338.30],
  ["M9", 288.30, 344.30], ["M9", 288.30, 382.30], ["M9", 288.30, 388.30], ["M9", 288.30, 394.30],
  ["M9", 338.30, 32.30], ["M9", 338.30, 38.30], ["M9", 338.30, 44.30], ["M9", 338.30, 82.30],
  ["M9", 338.30, 88.30], ["M9", 338.30, 94.30], ["M9", 338.30, 132.30], ["M9", 338.30, 138.30],
  ["M9", 338.30, 144.30], ["M9", 338.30, 182.30], ["M9", 338.30, 188.30], ["M9", 338.30, 194.30],
  ["M9", 338.30, 232.30], ["M9", 338.30, 238.30], ["M9", 338.30, 244.30], ["M9", 338.30, 282.30],
  ["M9", 338.30, 288.30], ["M9", 338.30, 294.30], ["M9", 338.30, 332.30], ["M9", 338.30, 338.30],
  ["M9", 338.30, 344.30], ["M9", 338.30, 382.30], ["M9", 338.30, 388.30], ["M9", 338.30, 394.30],
  ["M9", 388.30, 32.30], ["M9", 388.30, 38.30], ["M9", 388.30, 44.30], ["M9", 388.30, 82.30],
  ["M9", 388.30, 88.30], ["M9", 388.30, 94.30], ["M9", 388.30, 132.30], ["M9", 388.30, 138.30],
  ["M9", 388.30, 144.30], ["M9", 388.30, 182.30], ["M9", 388.30, 188.30], ["M9", 388.30, 194.30],
  ["M9", 388.30, 232.30], ["M9", 388.30, 238.30], ["M9", 388.30, 244.30], ["M9", 388.30, 282.30],
  ["M9", 388.30, 288.30], ["M9", 388.30, 294.30], ["M9", 388.30, 332.30], ["M9", 388.30, 338.30],
  ["M9", 388.30, 344.30], ["M9", 388.30, 382.30], ["M9", 388.30, 388.30], ["M9", 388.30, 394.30],
]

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
