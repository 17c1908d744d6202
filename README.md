# Flaxen-BVH

Flaxen-BVH is the hardware BVH builder of a mobile ray-tracing GPU. It reads a
cluster of up to 2,048 triangle boxes over the L2 fabric, snaps them to a
12-bit grid, sorts them by 30-bit Morton key in four lanes, builds a binary
radix tree bottom-up and writes it back as 64-byte 4-wide nodes. The design is
one top level, `flaxen_bvh`, around four instances of one hardened lane
partition, `bvh_lane`, in ASAP7 at 1.0 GHz.

![routed top (run 42): four lane abstracts around the spine, output buffers on the south edge](doc/images/flaxen_bvh_routed.png)

The design is not signed off. The lane is routed to GDS with its timing ECO
and hand-off views, and signs off (SIGNOFF PASS, 28 checks passed, run 49, on
the locked limits with the outline goal). The top is routed to GDS with no
routing violation (run 42, on the clock tree of run 33), and has had its
first full sign-off, which fails on timing: setup misses by 343.9 ps at the
slow corner and hold by up to 105.8 ps. Flat timing across both levels gives
the same misses. Run 42 predates the current flow and RTL. The top built by
the current flow (run 50) places at -57.7 ps, against 50 ps allowed at that
stage, and misses by 382.1 ps after its tree and global routing. The cause is
the clock structure: two gates stand in series in front of the packer's
registers, so the top's tree is 917 ps deep and every gate takes its clock
well ahead of its enable's register. The RTL now has no register behind
two gates (commit `eb15ecb`); measured on a working copy of it (scratch run
51), this cut the tree's registers from 987 to 697 ps and the unrepaired miss
from 622.5 to 252.6 ps. No top has been routed with it, so `make top` builds
a different top from runs 42 and 50. The parity ECO has its specification, model, RTL patch, sign-off
configuration and tests (36 of 36 pass on the patched RTL and on its
netlist); its physical script has not yet been run to its end on the routed
lane. Open items stand in
`signoff/pending`. The RTL was frozen at commit `4a105a4`; the top's packer
and control have changed since for timing, each change listed with its
reason in the specification's RTL freeze section.

## Targets and results

Figures name their run in `runs/runs.rst`. Placement timing is at the slow
corner with ideal clocks, estimated parasitics, 5% derates and 30 ps of setup
uncertainty; routed timing uses the built clock tree and extracted
parasitics.

| target | requirement | measured | run |
|---|---|---|---|
| build cycles without conflicts | at most 6,500 | 6,469 (6,934 less 465 conflict cycles) | 14 |
| lane setup and hold, routed | met at 1.0 GHz, SS and FF | setup +2.2 ps at SS, hold +10.0 ps at FF, by sign-off | 21, 49 |
| top setup, placed | WNS no worse than -50 ps | -57.7 ps, TNS -49.9 ns after three repair rounds (the lane lists' top entries through the pop decision, read responses into the packer's contexts) | 50 |
| SLVT share of cells | at most 28% | 15.7% in the routed lane, 11.3% in the placed top | 24, 50 |
| lane aspect ratio | at most 1.5 | 1.28 (158.06 x 201.96 um) | 3 |
| lane starting utilisation | 53% | 53.0% | 3 |
| lane pins | spine-facing edge | east edge, M4, 572 pins | 3 |
| channel between lanes | at most 10 um | 9.96 um | 16 |
| top routing congestion | no overflow | 0 after global routing, 45.3% of the resource | 50 |
| cells | about 124,000 | about 397,000 after synthesis (62,250 a lane, 148,409 top) | 24, 46 |
| mutants caught | 85% of all, 70% of control | lane 26 of 30 (with the lane's own bench), top 25 of 30 since the phase flags (pending row; mutant 27 no longer set aside); control 16 and 18 of 20 | 13, 38 |
| coverage | 90% of lines and branches | lane 99.8% and 99.6%, top 99.5% and 97.8% | 13, 27 |
| static IR drop | at most 2.5% a rail (0.5% lane, 2.0% top) | lane 0.403% on VDD, 0.385% on VSS; top 2.335% on VDD and 2.188% on VSS at the spine's SRAMs by sign-off, 1.71% and 1.59% by a scratch estimate with the grid of commit `30c5c7a`, the lanes' own power left out in both (estimates) | 21, 42 |
| routing, DRC, LVS | clean | routing, DRC (sampled windows) and LVS pass in sign-off at both levels | 21, 42 |
| top clock tree | built and repaired | run 50: -381.8 ps after the tree, registers at 916.7 ps mean at SS, balance chain of 6 buffers 8.7 ps from the lanes, hold repair stopped at 3,300 buffers; run 51 (RTL not committed, no repair): -252.6 ps, registers at 696.6 ps | 50, 51 |
| top setup and hold, routed | met at 1.0 GHz, SS and FF | setup -343.9 ps at SS (fine clock gates' enables), hold -105.8 ps at SS and -93.2 ps at FF, by sign-off | 42 |
| flat timing | met | func setup -343.9 ps at SS, hold -96.6 ps at FF; shift hold -98.8 ps at FF | 42 |

The figures come from commits `f24d3ed` to `30c5c7a`; each run record says
which. The routed lane is pictured in `doc/images/bvh_lane_routed.png`, the
placed top in `doc/images/flaxen_bvh_placed.png`.

## Closed and open

Closed: the specification and review table, the reference model and cases,
the RTL at full size and its freeze, the testbench (all twelve runs pass at
both levels) and the lane's own testbench, mutant scores and coverage at both
levels in CI, both levels' constraints, the lane's clock tree, routing, timing
ECO, GDS and hand-off views, the top's routable floorplan, and the project's
own checks (four-state reset, scan shift through every chain of both levels,
the lane and top floorplan checks, the clock report and the flat timing
script).

Closed since: the lane's IR drop, slew and setup misses (the lane rebuilt
with measured SRAM clock buffer places and slew margins, run 20, signs off in
run 21), and the first full pass of the top: routing and GDS, the full
sign-off, flat timing and the scan shift through its final netlists (run 42).

Closed this round: the clock stages name their buffers apart from their nets,
so the lane's ECO stage reads every pin of its parasitics and agrees with
sign-off (run 49); the balance step no longer overshoots (runs 48 and 50); the
top's size passes on the corrected planned size; the top's pins pass the top
check on run 50's global route; the floorplan check also runs on the final
lane (`FLOORPLAN_STAGE=6_final`).

Open: the top's clock structure (the RTL with no register behind two gates,
commit `eb15ecb`, is measured only in scratch run 51; the contexts' parent
gates and the fabric's request gates still need enables from registers
beside them;
`runs/top-clock.rst`), and with it the top's setup and hold misses in
sign-off and flat timing; the top's placed timing (the lane lists' top
entries through the pop decision, and read responses into the packer
contexts, run 50); the top's static drop, with the new grid estimated but
not yet signed off, and the lanes' own power not counted in the top's drop;
the slew on the scan-enable net (repaired at global route since run 50, not
yet seen by sign-off); the output buffer SRAM `u_obuf1`, whose clock buffer
finds no tree net near its target; the top's mutant score (mutant 19 needs an
exact cycle figure that the bench does not give); the parity ECO's physical
script, its sign-off and the release; and the lane's SRAM clock lead (about
7 ps ahead of their drivers for the sort SRAMs, against the planned 40).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `lane/`, `top/` |
| `tb/` | the top-level testbench, the lane's own testbench and simulation models of the SRAMs |
| `model/` | the bit-accurate Python reference model, the case generator and the pack cycle model |
| `tests/` | generated cases and the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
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
| `make ci` | the test command: sign-off of lock, design, testbench, coverage and mutants at both levels, the lane flow through global placement with its checks, the early constraint checks, the floorplan check, the four-state reset simulation and the RTL change proofs |
| `make lane` | the lane from synthesis to GDS, with its views for the top (LEF, Liberty for each corner) |
| `make flow` | the lane, then the top to GDS on the routed lane's views |
| `make signoff` | both levels to GDS, `signoff run` at each level, flat timing and the project's own checks |
| `make bench` | the testbench runs through sign-off at both levels |
| `make four-state` | the four-state reset simulation |
| `make rtl-proofs` | the k-induction proofs of the packer's changes after the RTL freeze, each also run on its break, where it must fail |
| `make scan-shift`, `make scan-shift-top` | the scan shift simulation through every chain of the lane, and of the top with the lanes' netlists |
| `make top-check`, `make floorplan-check` | the floorplan targets of the top and of the lane |
| `make clock-report` | clock skew and insertion at both levels |
| `make flat-timing` | flat timing across both levels in both modes at SS and FF |

`build/` holds every result and may be a link to a folder outside the
checkout.
