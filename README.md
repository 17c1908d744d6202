# Flaxen-BVH

Flaxen-BVH is the hardware BVH builder of a mobile ray-tracing GPU. It reads a
cluster of up to 2,048 triangle boxes over the L2 fabric, snaps them to a
12-bit grid, sorts them by 30-bit Morton key in four lanes, builds a binary
radix tree bottom-up and writes it back as 64-byte 4-wide nodes. The design is
one top level, `flaxen_bvh`, around four instances of one hardened lane
partition, `bvh_lane`, in ASAP7 at 1.0 GHz.

![placed top (run 53): cells coloured by unit, the four lane blocks and the spine's SRAMs outlined, pins in red](doc/images/flaxen_bvh_units.png)

The picture is drawn by `make build/flaxen_bvh/3_place_units.png`; the unit
of logic whose name synthesis dropped is inferred from its connections. The
lane is pictured the same way in `doc/images/bvh_lane_units.png`.

The design is not signed off, and release 1.0 has not been made. The lane is
routed to GDS with its hand-off views and signs off (SIGNOFF PASS, 29
passed, run 64 from an empty build folder; first in run 49). The parity ECO
on the routed lane keeps the lane's outline, pins and pin order, changes
0.596% of its cells and signs off (SIGNOFF PASS, 29 passed, run 57).

The top on the RTL of run 64 places at -85.3 ps against -50 ps allowed,
misses setup by 228.8 ps after its clock tree with hold met at SS and FF,
and routes without overflow and without a detailed routing violation.
Sign-off on run 64's routed top (commit `efcf9e0`) passes the source,
netlist, LVS, DRC (sampled windows), constraint and crossing checks and
fails or stands open on: setup -293.9 ps at SS, hold -60.8 ps at SS and
-95.9 ps at FF; static drop 2.977% with the lanes' own power drawn through
the top's grid; slew, clock slew and port skew; the die area, 180,954.8
um2 against at most 180,000 um2; and gate-level simulation
of the synthesised netlist from one random start, where the lane's RTL
checks read state before the reset has reached the lane. The worst setup
paths come from clock skew that routing adds to a tree balanced on an
estimate of clock wires that was too low (43 to 156 ps by register). The
clock stage now works on an estimate fitted to run 64's routed wires and
sets the SRAMs' clocks at the slow corner (commit `c31f6c4`); its run 65
reads -224.4 ps with hold -18.7 and -32.1 ps at global route, against
run 64's -273.5, -38.7 and -68.9 ps, and has not been routed. The routed
top of run 64 is pictured in `doc/images/flaxen_bvh_routed.png`. Flat
timing across both levels misses setup by 293.9 ps and hold by 79.3 ps at
SS. The top has no layout ECO or metal patch of its own: its databases
come from the flow's stages alone. Open items stand in `signoff/pending`.
The RTL was frozen at commit `4a105a4`; the top's packer, control, clock
gates, fabric interface and ring node have changed since, each change
listed with its reason and proof in the specification's RTL freeze section.

## Targets and results

Figures name their run in `runs/runs.rst`. Placement timing is at the slow
corner with ideal clocks, estimated parasitics, 5% derates and 30 ps of setup
uncertainty; routed timing uses the built clock tree and extracted
parasitics.

| target | requirement | measured | run |
|---|---|---|---|
| build cycles without conflicts | at most 6,500 | 6,469 (6,934 less 465 conflict cycles) | 14 |
| lane setup and hold, routed | met at 1.0 GHz, SS and FF | setup +2.2 ps at SS, hold +10.0 ps at FF, by sign-off; SIGNOFF PASS again on the rebuilt lane | 49, 52, 64 |
| parity ECO on the routed lane | at most 3% of the lane's instances changed, outline and pins kept, signed off | 412 cells added, 8 tie cells removed, 9 swapped, none moved (0.596%); sign-off: setup +10.9 ps at SS, hold +10.3 ps at FF, SIGNOFF PASS, 29 passed | 57 |
| top setup, placed | WNS no worse than -50 ps | -85.3 ps, TNS -37.9 ns after two repair rounds with each gate's lead counted, worst at the packer's load stage; -57.7 ps with ideal gate timing on an earlier RTL (run 50) | 64, 50 |
| SLVT share of cells | at most 28% | 15.7% in the routed lane, 10.6% in the placed top, 9.6% after its clock tree | 64 |
| lane aspect ratio | at most 1.5 | 1.28 (158.06 x 201.96 um) | 3 |
| lane starting utilisation | 53% | 53.0% | 3 |
| lane pins | spine-facing edge | east edge, M4, 572 pins | 3 |
| channel between lanes | at most 10 um | 9.96 um | 16 |
| top routing congestion | no overflow | 0 after global routing, 48.9% of the resource | 64 |
| cells | about 124,000 | 62,250 a lane and 152,263 at the top after synthesis | 52, 64 |
| mutants caught | 85% of all, 70% of control | lane 26 of 30; top 27 of 30 and control 19 of 20 by the main testbench (26 of 30 where the tool keeps mutant 27); the top's survivors are 0, 27, 29 and 109 | 13, 64 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.6% and 97.9% | CI |
| static IR drop | at most 2.5% a rail (0.5% lane, 2.0% top) | lane 0.403% on VDD, 0.385% on VSS; top 2.977% on VDD at `u_lane3` and 2.893% on VSS at `u_lane0` by sign-off, with each lane's 54.87 mW drawn through the top's grid (an estimate: the lanes' and SRAMs' power from the configuration and Liberty only) | 21, 64 |
| routing, DRC, LVS | clean | pass in sign-off at the lane and on run 64's routed top (DRC on 378 of 1,890 sampled windows); run 63's 5 west-edge shorts are gone | 64 |
| top clock tree | built and repaired | run 64: -228.8 ps at SS after the tree, hold met at SS and FF with 7,876 hold buffers; -273.5 ps and hold -38.7 ps at SS, -68.9 ps at FF at global route. Run 65 (clock stage of `c31f6c4`): -211.3 ps after the tree on the routed clock wire estimate, hold -31.2 ps at FF left after 12,291 buffers; -224.4 ps, hold -18.7 and -32.1 ps at global route | 64, 65 |
| top setup and hold, routed | met at 1.0 GHz, SS and FF | by sign-off: setup -293.9 ps at SS (11,013 of 48,698 endpoints), -5.8 ps at TT, met at FF; hold -60.8 ps at SS, -81.1 ps at TT, -95.9 ps at FF | 64 |
| flat timing | met | func setup -293.9 ps at SS, hold -79.3 ps at SS and -104.6 ps at FF; shift hold the same, setup met; every driver annotated and all 60,568 registers clocked, by the current check on run 64's final databases | 64 |
| CI | about 20 minutes | 30 min for the nine steps, from a clean clone of `4c88129` with an empty HOME (9 passed), with no flow run beside it; 35 min on `5ad3d36` beside the top's 8-thread placement | CI |

The figures of runs 52 to 65 come from commits `69ee831` to `c31f6c4`; each
run record says which, and the older rows name theirs. The routed lane is
pictured in `doc/images/bvh_lane_routed.png`.

## Release

Release 1.0 has not been made. A release is `make signoff` from a clean
checkout of one commit, with `signoff run --release` passing on every
configuration; the routed top of run 64 fails sign-off (SIGNOFF FAIL,
21 passed, commit `efcf9e0`), and the top has not been routed on the
current clock stage (commit `c31f6c4`).
What stands today:

- Signed off: the lane (`signoff/bvh_lane.toml`, SIGNOFF PASS in run 49,
  with `--record` on the rebuilt lane of run 52, with `--release`, and
  again on the lane of run 64 at commits `1749629` and `efcf9e0`:
  SIGNOFF PASS, 29 passed).
- The parity ECO (`signoff/bvh_lane_eco.toml`): SIGNOFF PASS, 29 passed,
  with `--record` (run 57); its directed cases pass (36 of 36 on the
  patched RTL and on the netlist of run 57). The top has not
  been signed off on the ECO lane's views.
- Failed at the top's sign-off on run 64, each in `signoff/pending` with
  its figure: gate-level simulation of the synthesised netlist from the
  third random start (the lane's RTL checks read state before the reset
  reaches the lane; the mend waits for the lane's next build) and the die
  area (180,954.8 um2 against at most 180,000 um2).
- Open, each with its best figure in `signoff/pending`: the top's placed
  timing (-85.3 ps, run 64), its clock tree (-228.8 ps in run 64, -211.3 ps
  in run 65) and routed timing (setup -293.9 ps, hold -95.9 ps at FF by
  sign-off on run 64), its static drop (2.977%), slew at the first
  `ring_clk` buffer and 90 other pins, clock slew behind the context gates
  and port skew, its record and flat timing. `make top-check
  TOP_STAGE=6_final` passed on run 63's final database (40 checks, and the
  bad case fails as expected).
- Hand-off views: `make views-lane` and `make views-eco` build GDS, LEF,
  Liberty per corner, netlist, SPEF and SDC by mode with a manifest into
  `build/views/`; `make views-top` has not been run on run 64's routed top.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `lane/`, `top/` |
| `tb/` | the top-level testbench, the lane's own testbench and simulation models of the SRAMs |
| `model/` | the bit-accurate Python reference model, the case generator and the pack cycle model |
| `tests/` | generated cases and the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings, the flow's own Tcl stages and the hand-off rules |
| `eco/` | the parity ECO: RTL patch, synthesis settings and its physical stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, verification, review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout with its Python
module, Python 3 and the
`signoff` command, which is the project's sign-off. All of them come with the
machine image; `.ci/run` installs the distribution packages it needs.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench, coverage and mutants at both levels, the lane flow through global placement with its checks, the early constraint checks, the floorplan check, the four-state reset simulation, the RTL change proofs and the parity cases on RTL |
| `make lane` | the lane from synthesis to GDS, with its views for the top (LEF, Liberty for each corner) |
| `make flow` | the lane, then the top to GDS on the routed lane's views |
| `make signoff` | both levels and the parity ECO to GDS, `signoff run` on the lane, the ECO lane, the top and the top on the ECO lane, flat timing and the project's own checks |
| `make bench` | the testbench runs through sign-off at both levels |
| `make four-state` | the four-state reset simulation |
| `make rtl-proofs` | the proofs of the RTL changes after the freeze, each also run on its break, where it must fail, all side by side |
| `make scan-shift`, `make scan-shift-top` | the scan shift simulation through every chain of the lane, and of the top with the lanes' netlists |
| `make top-check`, `make floorplan-check` | the floorplan targets of the top and of the lane |
| `make clock-report` | clock skew and insertion at both levels |
| `make flat-timing` | flat timing across both levels in both modes at SS and FF, setup and hold in each, failing on unannotated nets, unconstrained endpoints and unclocked registers and counting apart drivers whose net reaches no other pin (the project's own check) |
| `make eco` | the parity ECO: the patched RTL and its synthesis, then the ECO's stages on a copy of the routed lane, to GDS in `build/eco/bvh_lane` |
| `make parity-rtl`, `make parity` | the parity cases on the patched RTL and on the frozen RTL, where they must fail, and with the ECO lane's netlist |
| `make eco-views`, `make eco-top`, `make flat-timing-eco`, `make scan-shift-eco` | the ECO lane's views for the top, the top's GDS with the ECO lane, flat timing and scan shift on it |
| `make views` | the hand-off views of the frozen lane, the ECO lane and the top (`views-lane`, `views-eco`, `views-top`) |

`build/` holds every result and may be a link to a folder outside the
checkout.
