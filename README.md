# Flaxen-BVH

Flaxen-BVH is the hardware BVH builder of a mobile ray-tracing GPU. It reads a
cluster of up to 2,048 triangle boxes over the L2 fabric, snaps them to a
12-bit grid, sorts them by 30-bit Morton key in four lanes, builds a binary
radix tree bottom-up and writes it back as 64-byte 4-wide nodes. The design is
one top level, `flaxen_bvh`, around four instances of one hardened lane
partition, `bvh_lane`, in ASAP7 at 1.0 GHz.

![placed top: four lane abstracts around the spine](doc/images/flaxen_bvh_placed.png)

The design is not signed off. The RTL, the testbench, the reference model and
both levels' flows through placement are in place. The lane meets timing at
placement; the top does not yet, and routing, GDS, the full sign-off and flat
timing have not run. Open items stand in `signoff/pending`.

## Targets and results

Figures name their run in `runs/runs.rst`. Placement timing is at the slow
corner with ideal clocks, estimated parasitics, 5% derates and 30 ps of setup
uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| build cycles without conflicts | at most 6,500 | 6,461 (6,926 less 465 conflict cycles) | 4 |
| lane setup, placed | WNS 0 at 1.0 GHz | 0 ps (worst slack +62.1 ps) | 9 |
| lane hold, placed, fast corner | 0 | -0.4 ps before the clock tree | 9 |
| top setup, placed | WNS 0 at 1.0 GHz | -1,063.4 ps, TNS -4.2 us (logic depth in the packer) | 10 |
| SLVT share of cells | at most 28% | 18.6% in the lane | 3 |
| lane aspect ratio | at most 1.5 | 1.28 (158.06 x 201.96 um) | 3 |
| lane starting utilisation | 53% | 53.0% | 3 |
| lane pins | spine-facing edge | east edge, M4, 572 pins | 3 |
| channel between lanes | at most 10 um | 9.96 um | 10 |
| cells | about 124,000 | about 387,500 after synthesis (62,256 a lane, 138,520 top) | 9, 10 |
| mutants caught | 85% of all, 70% of control | lane 24 of 30 (fails), top 26 of 30; control passes at both | 7 |
| static IR drop | at most 2.5% a rail | not run | |
| routing, DRC, LVS | clean | not run | |
| flat timing | met | not run | |

The figures come from commits `f24d3ed` to `fa11c50`; each run record says
which. The placed lane is pictured in `doc/images/bvh_lane_placed.png`.

## Closed and open

Closed: the specification and review table, the reference model and cases,
the RTL at full size, the testbench (all twelve runs pass at both levels), the
top's mutant score, both levels' constraints, the lane's placement on its
designed floorplan with timing met, and the early constraint checks of both
levels.

Open: the top's placed timing (logic depth in the packer), the lane's mutant
score, the top's size against the locked cell count, the scan netlist written
after stitching, and everything from the clock tree on (routing, GDS, full
sign-off, flat timing, IR drop, coverage, gate-level simulation, the RTL
freeze and the parity ECO).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `lane/`, `top/` |
| `tb/` | the top-level testbench and simulation models of the SRAMs |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tests/` | generated cases, the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, verification, review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3 and the `signoff` command, which is the
project's sign-off. All of them come with the machine image; `.ci/run`
installs the distribution packages it needs.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench and mutants at both levels, the lane flow through global placement with its checks, the early constraint checks and the floorplan check |
| `make flow` | synthesis and placement of the lane, its abstract, then the top |
| `make bench` | the testbench runs through sign-off at both levels |
| `make four-state` | the four-state reset simulation |
| `make scan-shift` | the scan shift simulation of the lane's chains |

`build/` holds every result and may be a link to a folder outside the
checkout.
