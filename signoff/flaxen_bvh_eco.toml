# written by flow/scripts/eco_config.py from signoff/flaxen_bvh.toml; edit that file instead
include = "signoff/flaxen_bvh.limits.toml"
design = "designs/flaxen_bvh_eco.json"
patience = 4

[files]
synth = "build/flaxen_bvh/1_synth.v"
odb = "build/flaxen_bvh/6_final.odb"
gds = "build/eco/flaxen_bvh/6_final.gds"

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
lef = "build/eco/bvh_lane/bvh_lane.lef"
gds = "build/eco/bvh_lane/6_final.gds"
lib = { slow = "build/eco/bvh_lane/bvh_lane_slow.lib", typical = "build/eco/bvh_lane/bvh_lane_typical.lib", fast = "build/eco/bvh_lane/bvh_lane_fast.lib" }

# Ports that the netlist ties or leaves unread, each by the specification
[[allow]]
what = "constant_output"
names = ["l2_req_data[51]", "l2_req_data[52]", "l2_req_data[53]", "l2_req_data[54]", "l2_req_data[55]", "l2_req_data[56]",
         "l2_req_data[57]", "l2_req_data[58]", "l2_req_data[59]", "l2_req_data[60]", "l2_req_data[61]", "l2_req_data[384]",
         "l2_req_data[385]", "l2_req_data[386]", "l2_req_data[387]", "l2_req_data[388]", "l2_req_data[389]", "l2_req_data[390]",
         "l2_req_data[391]", "l2_req_data[392]", "l2_req_data[393]", "l2_req_data[394]", "l2_req_data[395]", "l2_req_data[396]",
         "l2_req_data[397]", "l2_req_data[398]", "l2_req_data[399]", "l2_req_data[400]", "l2_req_data[401]", "l2_req_data[402]",
         "l2_req_data[403]", "l2_req_data[404]", "l2_req_data[405]", "l2_req_data[406]", "l2_req_data[407]", "l2_req_data[408]",
         "l2_req_data[409]", "l2_req_data[410]", "l2_req_data[411]", "l2_req_data[412]", "l2_req_data[413]", "l2_req_data[414]",
         "l2_req_data[415]", "l2_req_data[416]", "l2_req_data[417]", "l2_req_data[418]", "l2_req_data[419]", "l2_req_data[420]",
         "l2_req_data[421]", "l2_req_data[422]", "l2_req_data[423]", "l2_req_data[424]", "l2_req_data[425]", "l2_req_data[426]",
         "l2_req_data[427]", "l2_req_data[428]", "l2_req_data[429]", "l2_req_data[430]", "l2_req_data[431]", "l2_req_data[432]",
         "l2_req_data[433]", "l2_req_data[434]", "l2_req_data[435]", "l2_req_data[436]", "l2_req_data[437]", "l2_req_data[438]",
         "l2_req_data[439]", "l2_req_data[440]", "l2_req_data[441]", "l2_req_data[442]", "l2_req_data[443]", "l2_req_data[444]",
         "l2_req_data[445]", "l2_req_data[446]", "l2_req_data[447]", "l2_req_data[448]", "l2_req_data[449]", "l2_req_data[450]",
         "l2_req_data[451]", "l2_req_data[452]", "l2_req_data[453]", "l2_req_data[454]", "l2_req_data[455]", "l2_req_data[456]",
         "l2_req_data[457]", "l2_req_data[458]", "l2_req_data[459]", "l2_req_data[460]", "l2_req_data[461]", "l2_req_data[462]",
         "l2_req_data[463]", "l2_req_data[464]", "l2_req_data[465]", "l2_req_data[466]", "l2_req_data[467]", "l2_req_data[468]",
         "l2_req_data[469]", "l2_req_data[470]", "l2_req_data[471]", "l2_req_data[472]", "l2_req_data[473]", "l2_req_data[474]",
         "l2_req_data[475]", "l2_req_data[476]", "l2_req_data[477]", "l2_req_data[478]", "l2_req_data[479]", "l2_req_data[480]",
         "l2_req_data[481]", "l2_req_data[482]", "l2_req_data[483]", "l2_req_data[484]", "l2_req_data[485]", "l2_req_data[486]",
         "l2_req_data[487]", "l2_req_data[488]", "l2_req_data[489]", "l2_req_data[490]", "l2_req_data[491]", "l2_req_data[492]",
         "l2_req_data[493]", "l2_req_data[494]", "l2_req_data[495]", "l2_req_data[496]", "l2_req_data[497]", "l2_req_data[498]",
         "l2_req_data[499]", "l2_req_data[500]", "l2_req_data[501]", "l2_req_data[502]", "l2_req_data[503]", "l2_req_data[504]",
         "l2_req_data[505]", "l2_req_data[506]", "l2_req_data[507]", "l2_req_data[508]", "l2_req_data[509]", "l2_req_data[510]",
         "l2_req_data[511]"]
reason = "bits 63:51 and 511:384 of an output node line are zero (the specification, Output node); the write register drives 61:51 and 511:384 low"

[[allow]]
what = "unread_input"
names = ["cmd_desc[80]", "cmd_desc[81]", "cmd_desc[82]", "cmd_desc[83]", "cmd_desc[84]", "cmd_desc[85]",
         "cmd_desc[86]", "cmd_desc[87]", "cmd_desc[88]", "cmd_desc[89]", "cmd_desc[90]", "cmd_desc[91]",
         "cmd_desc[92]", "cmd_desc[93]", "cmd_desc[94]", "cmd_desc[95]", "cmd_desc[96]", "cmd_desc[97]",
         "cmd_desc[98]", "cmd_desc[99]", "cmd_desc[100]", "cmd_desc[101]", "cmd_desc[102]", "cmd_desc[103]",
         "cmd_desc[104]", "cmd_desc[105]", "cmd_desc[106]", "cmd_desc[107]", "cmd_desc[108]", "cmd_desc[109]",
         "cmd_desc[110]", "cmd_desc[111]", "cmd_desc[112]", "cmd_desc[113]", "cmd_desc[114]", "cmd_desc[115]",
         "cmd_desc[116]", "cmd_desc[117]", "cmd_desc[118]", "cmd_desc[119]", "cmd_desc[120]", "cmd_desc[121]",
         "cmd_desc[122]", "cmd_desc[123]", "cmd_desc[124]", "cmd_desc[125]", "cmd_desc[126]", "cmd_desc[127]"]
reason = "descriptor bits 127:80 are reserved and ignored (the specification, Build descriptor)"

# Crossings between clk and ring_clk, and the asynchronous reset pins (the
# specification, Clocks, resets, scan and clock gating)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core.acknowledge", "u_ring_node.u_core.refusing", "u_ring_node.u_port.refusal_seen", "u_ring_node.u_port.request"]
reason = "the four-phase request and acknowledge handshake of register accesses, with the refusal flags: each flag enters a two-flop synchroniser in the other domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_port.u_reset_sync.stage1", "u_ring_sync.stage1"]
reason = "ring_rst_n is asynchronous at its pin and is synchronised into ring_clk, and into clk for the fabric interface's power-on reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_sync.stage1"]
reason = "rst_n is asynchronous at its pin and is synchronised into clk"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.u_port.ring_resetting"]
reason = "the ring domain's synchronised reset, which the core domain sees through a synchroniser of its own"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core.response_data", "u_ring_node.u_port.request_write", "u_ring_node.u_port.request_data", "u_ring_node.u_port.request_address"]
reason = "address, write flag and write data are held stable while the request is up and taken under the synchronised request; read data is held and taken under the synchronised acknowledge"

[[crossing]]
scheme = "static"
from = ["u_lane*.xo_data[225]", "u_lane*.xo_data[226]", "u_lane*.xo_data[227]", "u_lane*.xo_data[228]", "u_lane*.xo_data[229]", "u_lane*.xo_data[230]",
         "u_lane*.xo_data[231]", "u_lane*.xo_data[232]", "u_lane*.xo_data[233]", "u_lane*.xo_data[234]", "u_lane*.xo_data[235]", "u_lane*.xo_data[236]"]
reason = "each lane drives bits 225 to 236 of xo_data low (listed as constant outputs at the lane's level), so its timing view has no arc from its clock to them"

# Bumps on a 50 um grid for each rail, VDD and VSS 25 um apart, over the M9
# straps, three feed points under each 16 um pad; the points are printed by
# flow/scripts/bumps.py for the die of 434.862 x 413.910 um.
[power]
# each lane's own power at its sign-off (runs/signoff.csv), drawn through the
# top's grid; sign-off run 42 gave the lanes 0 W without it
macro_mw.bvh_lane = 55.2454
sources.VDD = [
  ["M9", 37.50, 31.50], ["M9", 37.50, 37.50], ["M9", 37.50, 43.50], ["M9", 37.50, 81.50],
  ["M9", 37.50, 87.50], ["M9", 37.50, 93.50], ["M9", 37.50, 131.50], ["M9", 37.50, 137.50],
  ["M9", 37.50, 143.50], ["M9", 37.50, 181.50], ["M9", 37.50, 187.50], ["M9", 37.50, 193.50],
  ["M9", 37.50, 231.50], ["M9", 37.50, 237.50], ["M9", 37.50, 243.50], ["M9", 37.50, 281.50],
  ["M9", 37.50, 287.50], ["M9", 37.50, 293.50], ["M9", 37.50, 331.50], ["M9", 37.50, 337.50],
  ["M9", 37.50, 343.50], ["M9", 37.50, 381.50], ["M9", 37.50, 387.50], ["M9", 37.50, 393.50],
  ["M9", 87.50, 31.50], ["M9", 87.50, 37.50], ["M9", 87.50, 43.50], ["M9", 87.50, 81.50],
  ["M9", 87.50, 87.50], ["M9", 87.50, 93.50], ["M9", 87.50, 131.50], ["M9", 87.50, 137.50],
  ["M9", 87.50, 143.50], ["M9", 87.50, 181.50], ["M9", 87.50, 187.50], ["M9", 87.50, 193.50],
  ["M9", 87.50, 231.50], ["M9", 87.50, 237.50], ["M9", 87.50, 243.50], ["M9", 87.50, 281.50],
  ["M9", 87.50, 287.50], ["M9", 87.50, 293.50], ["M9", 87.50, 331.50], ["M9", 87.50, 337.50],
  ["M9", 87.50, 343.50], ["M9", 87.50, 381.50], ["M9", 87.50, 387.50], ["M9", 87.50, 393.50],
  ["M9", 137.50, 31.50], ["M9", 137.50, 37.50], ["M9", 137.50, 43.50], ["M9", 137.50, 81.50],
  ["M9", 137.50, 87.50], ["M9", 137.50, 93.50], ["M9", 137.50, 131.50], ["M9", 137.50, 137.50],
  ["M9", 137.50, 143.50], ["M9", 137.50, 181.50], ["M9", 137.50, 187.50], ["M9", 137.50, 193.50],
  ["M9", 137.50, 231.50], ["M9", 137.50, 237.50], ["M9", 137.50, 243.50], ["M9", 137.50, 281.50],
  ["M9", 137.50, 287.50], ["M9", 137.50, 293.50], ["M9", 137.50, 331.50], ["M9", 137.50, 337.50],
  ["M9", 137.50, 343.50], ["M9", 137.50, 381.50], ["M9", 137.50, 387.50], ["M9", 137.50, 393.50],
  ["M9", 187.50, 31.50], ["M9", 187.50, 37.50], ["M9", 187.50, 43.50], ["M9", 187.50, 81.50],
  ["M9", 187.50, 87.50], ["M9", 187.50, 93.50], ["M9", 187.50, 131.50], ["M9", 187.50, 137.50],
  ["M9", 187.50, 143.50], ["M9", 187.50, 181.50], ["M9", 187.50, 187.50], ["M9", 187.50, 193.50],
  ["M9", 187.50, 231.50], ["M9", 187.50, 237.50], ["M9", 187.50, 243.50], ["M9", 187.50, 281.50],
  ["M9", 187.50, 287.50], ["M9", 187.50, 293.50], ["M9", 187.50, 331.50], ["M9", 187.50, 337.50],
  ["M9", 187.50, 343.50], ["M9", 187.50, 381.50], ["M9", 187.50, 387.50], ["M9", 187.50, 393.50],
  ["M9", 237.50, 31.50], ["M9", 237.50, 37.50], ["M9", 237.50, 43.50], ["M9", 237.50, 81.50],
  ["M9", 237.50, 87.50], ["M9", 237.50, 93.50], ["M9", 237.50, 131.50], ["M9", 237.50, 137.50],
  ["M9", 237.50, 143.50], ["M9", 237.50, 181.50], ["M9", 237.50, 187.50], ["M9", 237.50, 193.50],
  ["M9", 237.50, 231.50], ["M9", 237.50, 237.50], ["M9", 237.50, 243.50], ["M9", 237.50, 281.50],
  ["M9", 237.50, 287.50], ["M9", 237.50, 293.50], ["M9", 237.50, 331.50], ["M9", 237.50, 337.50],
  ["M9", 237.50, 343.50], ["M9", 237.50, 381.50], ["M9", 237.50, 387.50], ["M9", 237.50, 393.50],
  ["M9", 287.50, 31.50], ["M9", 287.50, 37.50], ["M9", 287.50, 43.50], ["M9", 287.50, 81.50],
  ["M9", 287.50, 87.50], ["M9", 287.50, 93.50], ["M9", 287.50, 131.50], ["M9", 287.50, 137.50],
  ["M9", 287.50, 143.50], ["M9", 287.50, 181.50], ["M9", 287.50, 187.50], ["M9", 287.50, 193.50],
  ["M9", 287.50, 231.50], ["M9", 287.50, 237.50], ["M9", 287.50, 243.50], ["M9", 287.50, 281.50],
  ["M9", 287.50, 287.50], ["M9", 287.50, 293.50], ["M9", 287.50, 331.50], ["M9", 287.50, 337.50],
  ["M9", 287.50, 343.50], ["M9", 287.50, 381.50], ["M9", 287.50, 387.50], ["M9", 287.50, 393.50],
  ["M9", 337.50, 31.50], ["M9", 337.50, 37.50], ["M9", 337.50, 43.50], ["M9", 337.50, 81.50],
  ["M9", 337.50, 87.50], ["M9", 337.50, 93.50], ["M9", 337.50, 131.50], ["M9", 337.50, 137.50],
  ["M9", 337.50, 143.50], ["M9", 337.50, 181.50], ["M9", 337.50, 187.50], ["M9", 337.50, 193.50],
  ["M9", 337.50, 231.50], ["M9", 337.50, 237.50], ["M9", 337.50, 243.50], ["M9", 337.50, 281.50],
  ["M9", 337.50, 287.50], ["M9", 337.50, 293.50], ["M9", 337.50, 331.50], ["M9", 337.50, 337.50],
  ["M9", 337.50, 343.50], ["M9", 337.50, 381.50], ["M9", 337.50, 387.50], ["M9", 337.50, 393.50],
  ["M9", 387.50, 31.50], ["M9", 387.50, 37.50], ["M9", 387.50, 43.50], ["M9", 387.50, 81.50],
  ["M9", 387.50, 87.50], ["M9", 387.50, 93.50], ["M9", 387.50, 131.50], ["M9", 387.50, 137.50],
  ["M9", 387.50, 143.50], ["M9", 387.50, 181.50], ["M9", 387.50, 187.50], ["M9", 387.50, 193.50],
  ["M9", 387.50, 231.50], ["M9", 387.50, 237.50], ["M9", 387.50, 243.50], ["M9", 387.50, 281.50],
  ["M9", 387.50, 287.50], ["M9", 387.50, 293.50], ["M9", 387.50, 331.50], ["M9", 387.50, 337.50],
  ["M9", 387.50, 343.50], ["M9", 387.50, 381.50], ["M9", 387.50, 387.50], ["M9", 387.50, 393.50],
]
sources.VSS = [
  ["M9", 12.50, 6.50], ["M9", 12.50, 12.50], ["M9", 12.50, 18.50], ["M9", 12.50, 56.50],
  ["M9", 12.50, 62.50], ["M9", 12.50, 68.50], ["M9", 12.50, 106.50], ["M9", 12.50, 112.50],
  ["M9", 12.50, 118.50], ["M9", 12.50, 156.50], ["M9", 12.50, 162.50], ["M9", 12.50, 168.50],
  ["M9", 12.50, 206.50], ["M9", 12.50, 212.50], ["M9", 12.50, 218.50], ["M9", 12.50, 256.50],
  ["M9", 12.50, 262.50], ["M9", 12.50, 268.50], ["M9", 12.50, 306.50], ["M9", 12.50, 312.50],
  ["M9", 12.50, 318.50], ["M9", 12.50, 356.50], ["M9", 12.50, 362.50], ["M9", 12.50, 368.50],
  ["M9", 62.50, 6.50], ["M9", 62.50, 12.50], ["M9", 62.50, 18.50], ["M9", 62.50, 56.50],
  ["M9", 62.50, 62.50], ["M9", 62.50, 68.50], ["M9", 62.50, 106.50], ["M9", 62.50, 112.50],
  ["M9", 62.50, 118.50], ["M9", 62.50, 156.50], ["M9", 62.50, 162.50], ["M9", 62.50, 168.50],
  ["M9", 62.50, 206.50], ["M9", 62.50, 212.50], ["M9", 62.50, 218.50], ["M9", 62.50, 256.50],
  ["M9", 62.50, 262.50], ["M9", 62.50, 268.50], ["M9", 62.50, 306.50], ["M9", 62.50, 312.50],
  ["M9", 62.50, 318.50], ["M9", 62.50, 356.50], ["M9", 62.50, 362.50], ["M9", 62.50, 368.50],
  ["M9", 112.50, 6.50], ["M9", 112.50, 12.50], ["M9", 112.50, 18.50], ["M9", 112.50, 56.50],
  ["M9", 112.50, 62.50], ["M9", 112.50, 68.50], ["M9", 112.50, 106.50], ["M9", 112.50, 112.50],
  ["M9", 112.50, 118.50], ["M9", 112.50, 156.50], ["M9", 112.50, 162.50], ["M9", 112.50, 168.50],
  ["M9", 112.50, 206.50], ["M9", 112.50, 212.50], ["M9", 112.50, 218.50], ["M9", 112.50, 256.50],
  ["M9", 112.50, 262.50], ["M9", 112.50, 268.50], ["M9", 112.50, 306.50], ["M9", 112.50, 312.50],
  ["M9", 112.50, 318.50], ["M9", 112.50, 356.50], ["M9", 112.50, 362.50], ["M9", 112.50, 368.50],
  ["M9", 162.50, 6.50], ["M9", 162.50, 12.50], ["M9", 162.50, 18.50], ["M9", 162.50, 56.50],
  ["M9", 162.50, 62.50], ["M9", 162.50, 68.50], ["M9", 162.50, 106.50], ["M9", 162.50, 112.50],
  ["M9", 162.50, 118.50], ["M9", 162.50, 156.50], ["M9", 162.50, 162.50], ["M9", 162.50, 168.50],
  ["M9", 162.50, 206.50], ["M9", 162.50, 212.50], ["M9", 162.50, 218.50], ["M9", 162.50, 256.50],
  ["M9", 162.50, 262.50], ["M9", 162.50, 268.50], ["M9", 162.50, 306.50], ["M9", 162.50, 312.50],
  ["M9", 162.50, 318.50], ["M9", 162.50, 356.50], ["M9", 162.50, 362.50], ["M9", 162.50, 368.50],
  ["M9", 212.50, 6.50], ["M9", 212.50, 12.50], ["M9", 212.50, 18.50], ["M9", 212.50, 56.50],
  ["M9", 212.50, 62.50], ["M9", 212.50, 68.50], ["M9", 212.50, 106.50], ["M9", 212.50, 112.50],
  ["M9", 212.50, 118.50], ["M9", 212.50, 156.50], ["M9", 212.50, 162.50], ["M9", 212.50, 168.50],
  ["M9", 212.50, 206.50], ["M9", 212.50, 212.50], ["M9", 212.50, 218.50], ["M9", 212.50, 256.50],
  ["M9", 212.50, 262.50], ["M9", 212.50, 268.50], ["M9", 212.50, 306.50], ["M9", 212.50, 312.50],
  ["M9", 212.50, 318.50], ["M9", 212.50, 356.50], ["M9", 212.50, 362.50], ["M9", 212.50, 368.50],
  ["M9", 262.50, 6.50], ["M9", 262.50, 12.50], ["M9", 262.50, 18.50], ["M9", 262.50, 56.50],
  ["M9", 262.50, 62.50], ["M9", 262.50, 68.50], ["M9", 262.50, 106.50], ["M9", 262.50, 112.50],
  ["M9", 262.50, 118.50], ["M9", 262.50, 156.50], ["M9", 262.50, 162.50], ["M9", 262.50, 168.50],
  ["M9", 262.50, 206.50], ["M9", 262.50, 212.50], ["M9", 262.50, 218.50], ["M9", 262.50, 256.50],
  ["M9", 262.50, 262.50], ["M9", 262.50, 268.50], ["M9", 262.50, 306.50], ["M9", 262.50, 312.50],
  ["M9", 262.50, 318.50], ["M9", 262.50, 356.50], ["M9", 262.50, 362.50], ["M9", 262.50, 368.50],
  ["M9", 312.50, 6.50], ["M9", 312.50, 12.50], ["M9", 312.50, 18.50], ["M9", 312.50, 56.50],
  ["M9", 312.50, 62.50], ["M9", 312.50, 68.50], ["M9", 312.50, 106.50], ["M9", 312.50, 112.50],
  ["M9", 312.50, 118.50], ["M9", 312.50, 156.50], ["M9", 312.50, 162.50], ["M9", 312.50, 168.50],
  ["M9", 312.50, 206.50], ["M9", 312.50, 212.50], ["M9", 312.50, 218.50], ["M9", 312.50, 256.50],
  ["M9", 312.50, 262.50], ["M9", 312.50, 268.50], ["M9", 312.50, 306.50], ["M9", 312.50, 312.50],
  ["M9", 312.50, 318.50], ["M9", 312.50, 356.50], ["M9", 312.50, 362.50], ["M9", 312.50, 368.50],
  ["M9", 362.50, 6.50], ["M9", 362.50, 12.50], ["M9", 362.50, 18.50], ["M9", 362.50, 56.50],
  ["M9", 362.50, 62.50], ["M9", 362.50, 68.50], ["M9", 362.50, 106.50], ["M9", 362.50, 112.50],
  ["M9", 362.50, 118.50], ["M9", 362.50, 156.50], ["M9", 362.50, 162.50], ["M9", 362.50, 168.50],
  ["M9", 362.50, 206.50], ["M9", 362.50, 212.50], ["M9", 362.50, 218.50], ["M9", 362.50, 256.50],
  ["M9", 362.50, 262.50], ["M9", 362.50, 268.50], ["M9", 362.50, 306.50], ["M9", 362.50, 312.50],
  ["M9", 362.50, 318.50], ["M9", 362.50, 356.50], ["M9", 362.50, 362.50], ["M9", 362.50, 368.50],
  ["M9", 412.50, 6.50], ["M9", 412.50, 12.50], ["M9", 412.50, 18.50], ["M9", 412.50, 56.50],
  ["M9", 412.50, 62.50], ["M9", 412.50, 68.50], ["M9", 412.50, 106.50], ["M9", 412.50, 112.50],
  ["M9", 412.50, 118.50], ["M9", 412.50, 156.50], ["M9", 412.50, 162.50], ["M9", 412.50, 168.50],
  ["M9", 412.50, 206.50], ["M9", 412.50, 212.50], ["M9", 412.50, 218.50], ["M9", 412.50, 256.50],
  ["M9", 412.50, 262.50], ["M9", 412.50, 268.50], ["M9", 412.50, 306.50], ["M9", 412.50, 312.50],
  ["M9", 412.50, 318.50], ["M9", 412.50, 356.50], ["M9", 412.50, 362.50], ["M9", 412.50, 368.50],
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
