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

The design is not signed off, and release 1.0 has not been made. Since
commit `251e023` the design's assertions open in each unit only once its
reset has been low for 8 cycles, so both levels were laid out again from
committed files (run 67). The lane is routed to GDS with its hand-off views
and passes every sign-off check but `rtl`, whose verdict on this lane
changes with RTL that is equal in logic; that check stands open as a
`tool:` row in `signoff/pending`, with sign-off's equiv and gate-level
checks and the project's `make reset-watch-proof` in its place. The parity
ECO on the routed lane keeps the lane's outline, pins and pin order. On
run 67's lane it is signed off (SIGNOFF PASS, 29 passed, 0.577% of the
cells changed, setup +6.4 ps at SS, hold +13.7 ps at FF), and the parity
cases pass on its routed netlist in all four lanes.

The top of run 68 stands on run 67's placement (-60.2 ps against -50 ps
allowed, TNS -108.8 ns) on a die of 434.862 x 413.910 um, 179,993 um2.
Its clock stage may now use the kit's hold cells for hold repair: run 67's
stage had put 3,124 `BUFx2` hold buffers on the fabric inputs, filling the
rows at the south edge where its global route could not clear the
overflow. With 3,474 hold buffers in all (8,131 before), the global route
ends with no overflow after 9 iterations, and the detailed route with no
violation. The routed top reads -225.9 ps at SS (TNS -796.2 ns; run 64:
-293.9 ps) and hold -33.0 ps at SS and -79.2 ps at FF in the final stage;
flat timing gives the same setup and -84.8 ps of hold at FF
(`runs/reset-watch.rst`). Sign-off of run 68's top (commit `bf19183`, in three runs: drc and
routing apart): drc (370 of 1,848 windows), routing, rtl, lvs, equiv,
gate-level simulation (24 of 24 runs), crossings, placement, grid, power,
macros, sdc, constraints, exceptions, port skew and the die area
(179,993.7 um2) pass; setup (-225.9 ps at SS), hold (-76.5 ps at FF), slew
(61 pins at SS), clock slew (89.9 ps at TT on 83 clock pins) and static
drop (3.274% on VDD) stand open in `signoff/pending`, and the verdict of
the run without drc and routing is SIGNOFF FAIL, 20 passed, since its
die-area row in `signoff/pending` no longer had a miss under it (the row
is removed). The scan chains of the routed top shift through
(`make scan-shift-top`). The top has no layout ECO or metal
patch of its own: its databases come from the flow's stages alone.
Open items stand in `signoff/pending`. The RTL was frozen at commit
`4a105a4`; the top's packer, control, clock gates, fabric interface, ring
node and the assertions of both levels have changed since, each change
listed with its reason and proof in the specification's RTL freeze section.

## Targets and results

Figures name their run in `runs/runs.rst`. Placement timing is at the slow
corner with ideal clocks, estimated parasitics, 5% derates and 30 ps of setup
uncertainty; routed timing uses the built clock tree and extracted
parasitics.

| target | requirement | measured | run |
|---|---|---|---|
| build cycles without conflicts | at most 6,500 | 6,469 (6,934 less 465 conflict cycles) | 14 |
| lane setup and hold, routed | met at 1.0 GHz, SS and FF | setup +6.0 ps at SS, hold +12.5 ps at FF, by sign-off | 67 |
| parity ECO on the routed lane | at most 3% of the lane's instances changed, outline and pins kept, signed off | 0.577% changed, setup +6.4 ps at SS, hold +13.7 ps at FF, SIGNOFF PASS (29 passed) on run 67's lane; parity cases 36 of 36 on its netlist | 67 |
| top setup, placed | WNS no worse than -50 ps | -60.2 ps, TNS -108.8 ns with each gate's lead counted; run 64: -85.3 ps, TNS -37.9 ns | 67, 64 |
| SLVT share of cells | at most 28% | 16.3% in the routed lane, 10.7% in the placed top | 67 |
| lane aspect ratio | at most 1.5 | 1.28 (158.06 x 201.96 um) | 67 |
| lane starting utilisation | 53% | 53.1%, the core height capped at the lane's die area limit (53% would need one more row pair) | 67 |
| lane pins | spine-facing edge | east edge, M4, 572 pins | 3 |
| channel between lanes | at most 10 um | 9.96 um | 16 |
| top routing congestion | no overflow | run 68: 0 after 9 extra iterations of the global router (6,034 before rip-up); run 67's route, before the top's hold repair could use the kit's hold cells, did not end | 68, 67 |
| cells | about 124,000 | 63,323 a lane and 152,593 at the top after synthesis | 67 |
| die area | lane at most 31,925 um2, top at most 180,000 um2 | lane 31,921 um2 by sign-off; top 179,993.7 um2 (434.862 x 413.910 um) by sign-off | 67, 68 |
| mutants caught | 85% of all, 70% of control | lane 26 of 30 and control 15 of 20; top 27 of 30 and control 19 of 20 by the main testbench; the top's survivors are 0, 27, 29 and 109 | sign-off on `251e023` |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.6% and 97.9% | CI |
| static IR drop | at most 2.5% a rail (0.5% lane, 2.0% top) | lane 0.403% on VDD, 0.385% on VSS; top 3.274% on VDD at `u_lane3` and 2.911% on VSS at `u_lane0` by sign-off on run 68, with each lane's power drawn through the top's grid (an estimate: the lanes' and SRAMs' power from the configuration and Liberty only) | 21, 68 |
| routing, DRC, LVS | clean | pass in sign-off at the lane and on run 68's routed top (DRC on 370 of 1,848 sampled windows) | 67, 68 |
| top clock tree | built and repaired | run 68: -185.1 ps at SS after the tree (TNS -500.6 ns), hold -29.9 ps at FF on the fabric input registers after 3,474 hold buffers; -241.8 ps and hold -107.6 ps at FF at global route. Run 67: -184.6 ps, hold -4.7 ps after 8,131 hold buffers. Run 64: -228.8 ps, hold met after 7,876 hold buffers | 68, 67, 64 |
| top setup and hold, routed | met at 1.0 GHz, SS and FF | by sign-off: setup -225.9 ps at SS (10,749 of 48,639 endpoints), met at TT and FF; hold -33.0 ps at SS, -60.5 ps at TT, -76.5 ps at FF. Run 64: -293.9 ps, hold -95.9 ps at FF | 68, 64 |
| flat timing | met | run 68: func setup -225.9 ps at SS, hold -33.0 ps at SS and -84.8 ps at FF; shift hold the same, setup met; every driver annotated and all 60,568 registers clocked (`make flat-timing`) | 68 |
| CI | about 20 minutes | 47 min for the eleven steps, from a clean clone of `b60efb9` with an empty HOME (11 passed), beside the top's sign-off; 30 min on `4c88129` with no flow run beside it | CI |

The figures of runs 52 to 68 come from commits `69ee831` to `473e1ed`
(run 68's top from `473e1ed`, on run 67's placement, whose stage inputs are
those of `da56b11`); each run record says which, and the older rows name
theirs. The routed top of run 68 is pictured in
`doc/images/flaxen_bvh_routed.png` and the routed lane of run 67 in
`doc/images/bvh_lane_routed.png` (drawn by the flow's final stage as
`build/LEVEL/6_final.png`).

## Release

Release 1.0 has not been made. A release is `make signoff` from a clean
checkout of one commit, with `signoff run --release` passing on every
configuration; the top misses its timing. What stands today:

- The lane (`signoff/bvh_lane.toml`) of run 67: SIGNOFF OPEN, 27 passed,
  open only on the `rtl` check's `tool:` row, with `--record` (commit
  `22497dc`). Its last SIGNOFF PASS was on run 64's lane.
- The parity ECO (`signoff/bvh_lane_eco.toml`) on run 67's lane: SIGNOFF
  PASS, 29 passed, with `--record` (commit `9bb4295`).
- The top (`signoff/flaxen_bvh.toml`) of run 68: sign-off in three
  partial runs on `bf19183` (`runs/reset-watch.rst`); drc, routing, lvs,
  equiv, gate-level simulation and the other finished checks pass, and
  setup, hold, slew, clock slew and static drop stand open in
  `signoff/pending`. The top on the ECO
  lane (`signoff/flaxen_bvh_eco.toml`) has not been run on run 68;
  `make flat-timing-eco` on it misses by the same setup and -83.9 ps of
  hold at FF.
- Open, each with its figure in `signoff/pending`: the lane's `rtl` check
  (`tool:`), the top's placed timing (-60.2 ps, run 67) and clock tree
  (-185.1 ps after the tree, run 68), its routed timing, slew, flat timing,
  clock slew, static drop and record.
- Hand-off views: `make views-lane` and `make views-eco` build GDS, LEF,
  Liberty per corner, netlist, SPEF and SDC by mode with a manifest into
  `build/views/`; `make views-top` built the routed top's views of run 68 (596 s).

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
Sign-off's `rtl` check cannot judge the lane at present: its verdict
changes with RTL that is equal in logic (`signoff/pending`, a `tool:`
row), and `make reset-watch-proof` with sign-off's equiv and gate-level
checks stands in for it.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench, coverage and mutants at both levels, the lane flow through global placement with its checks, the early constraint checks, the floorplan check, the four-state reset simulation, the random-start runs, the RTL change proofs with the reset watch proof and the parity cases on RTL |
| `make lane` | the lane from synthesis to GDS, with its views for the top (LEF, Liberty for each corner) |
| `make flow` | the lane, then the top to GDS on the routed lane's views |
| `make signoff` | both levels and the parity ECO to GDS, `signoff run` on the lane, the ECO lane, the top and the top on the ECO lane, flat timing and the project's own checks |
| `make bench` | the testbench runs through sign-off at both levels |
| `make four-state` | the four-state reset simulation |
| `make random-start` | the top's testbench on the RTL from random and all-ones starts with the assertions on from the first edge, and its bad case, which must fail |
| `make reset-watch-proof` | the proof that the units of commit `251e023` equal those before it once assertions are removed, and its break, which must fail |
| `make rtl-proofs` | the proofs of the RTL changes after the freeze, each also run on its break, where it must fail, all side by side |
| `make scan-shift`, `make scan-shift-top` | the scan shift simulation through every chain of the lane, and of the top with the lanes' netlists |
| `make top-check`, `make floorplan-check` | the floorplan targets of the top and of the lane |
| `make clock-report` | clock skew and insertion at both levels |
| `make flat-timing` | flat timing across both levels in both modes at SS and FF, setup and hold in each, failing on unannotated nets, unconstrained endpoints and unclocked registers and counting apart drivers whose net reaches no other pin (the project's own check) |
| `make eco` | the parity ECO: the patched RTL and its synthesis, then the ECO's stages on a copy of the routed lane, to GDS in `build/eco/bvh_lane` |
| `make parity-rtl`, `make parity` | the parity cases on the patched RTL and on the frozen RTL, where they must fail, and with the ECO lane's netlist |
| `make eco-views`, `make eco-top`, `make flat-timing-eco`, `make scan-shift-eco` | the ECO lane's views for the top, the top's GDS with the ECO lane, flat timing and scan shift on it |
| `make views` | the hand-off views of the frozen lane, the ECO lane and the top (`views-lane`, `views-eco`, `views-top`) |
| `make grt-probe` | a global-route probe on the top's clock stage database, outside the flow and CI: overflow by 50 um bin and free top-layer tracks, into `PROBE_DIR` (`PROBE_TOP`, `PROBE_ITERATIONS`, `PROBE_ADJUSTMENTS` in the environment); it judges nothing |

`build/` holds every result and may be a link to a folder outside the
checkout.
