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

The top on the current flow and RTL (run 64) places at -85.3 ps against
-50 ps allowed, misses setup by 228.8 ps after its clock tree with hold met
at SS and FF, and routes without overflow and without a detailed routing
violation. Routed, its final stage reads setup -293.9 ps at SS and hold
-62.0 ps at SS and -93.1 ps at FF; no hold repair runs on its routed wires.
Its worst path ends at an output buffer SRAM whose clock arrives about
228 ps ahead of the fabric flop that drives it, because the clock stage
sets the SRAMs' lead at the fast corner. The routed top is pictured in
`doc/images/flaxen_bvh_routed.png`. Flat timing across both levels misses
setup by 293.9 ps and hold by 79.3 ps at SS; sign-off has not been run on it.
The last top judged by sign-off (run 42, on an
earlier flow and RTL) missed setup by 343.9 ps and hold by 105.8 ps. The
top has no layout ECO or metal patch of its own: its databases come from the
flow's stages alone. Open items stand in `signoff/pending`. The RTL was
frozen at commit `4a105a4`; the top's packer, control, clock gates, fabric
interface and ring node have changed since, each change listed with its
reason and proof in the specification's RTL freeze section.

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
| static IR drop | at most 2.5% a rail (0.5% lane, 2.0% top) | lane 0.403% on VDD, 0.385% on VSS; top 2.335% on VDD and 2.188% on VSS at the spine's SRAMs by sign-off, 1.71% and 1.59% by a scratch estimate with the grid of commit `30c5c7a`, the lanes' own power left out in both (estimates); the configuration now adds each lane's 54.87 mW, not yet run | 21, 42 |
| routing, DRC, LVS | clean | routing, DRC (sampled windows) and LVS pass in sign-off at the lane, and at the top on an earlier flow; run 64's top ends detailed routing with no violation (run 63: 5 shorts of west-edge port pins with supply straps), not yet judged by sign-off | 64, 42 |
| top clock tree | built and repaired | -228.8 ps at SS after the tree, hold met at SS and FF with 7,876 hold buffers, registers at 700.8 ps against the lanes' 698.8 ps after 2 delay buffers; -273.5 ps and hold -38.7 ps at SS, -68.9 ps at FF at global route | 64 |
| top setup and hold, routed | met at 1.0 GHz, SS and FF | setup -293.9 ps at SS, hold -62.0 ps at SS and -93.1 ps at FF in the final stage's own report, not yet by sign-off; by sign-off on an earlier flow and RTL: setup -343.9 ps, hold -105.8 ps at SS and -93.2 ps at FF (run 42) | 64, 42 |
| flat timing | met | func setup -293.9 ps at SS, hold -79.3 ps at SS and -104.6 ps at FF; shift hold the same, setup met; every driver annotated and all 60,568 registers clocked, by the current check on run 64's final databases | 64 |
| CI | about 20 minutes | 35 min (2,092 s) for the nine steps, from a clean clone of `5ad3d36` with an empty HOME (9 passed), beside the top's 8-thread placement | CI |

The figures of runs 52 to 64 come from commits `69ee831` to `5ad3d36`; each
run record says which, and the older rows name theirs. The routed lane is
pictured in `doc/images/bvh_lane_routed.png`.

## Release

Release 1.0 has not been made. A release is `make signoff` from a clean
checkout of one commit, with `signoff run --release` passing on every
configuration; the routed top of the current flow (run 64) misses its
timing and has not been through sign-off.
What stands today:

- Signed off: the lane (`signoff/bvh_lane.toml`, SIGNOFF PASS in run 49,
  with `--record` on the rebuilt lane of run 52, with `--release`, and
  again on the lane of run 64: SIGNOFF PASS, 29 passed).
- The parity ECO (`signoff/bvh_lane_eco.toml`): SIGNOFF PASS, 29 passed,
  with `--record` (run 57); its directed cases pass (36 of 36 on the
  patched RTL and on the netlist of run 57). The top has not
  been signed off on the ECO lane's views.
- Open, each with its best figure in `signoff/pending`: the top's placed
  timing (-85.3 ps, run 64), its clock tree (-228.8 ps, run 64) and routed
  timing (run 42 by sign-off; -293.9 ps in run 64's own report), its static
  drop (2.335%, run 42), slew on the scan-enable net, clock slew behind the
  context gates, its record and flat timing, and two faults of run 63's
  routed top that sign-off has not yet judged again: the 5 routing shorts
  at the top's west edge, which run 64's detailed routing no longer has,
  and the top's scan inputs 16 to 20, which read nothing in run 63's final
  netlist (sign-off's structure check) and reach their chains on run 64's
  clock stage database (own query). `make top-check TOP_STAGE=6_final`
  passed on run 63's final database (40 checks, and the bad case fails as
  expected).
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
