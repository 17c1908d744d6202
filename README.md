# Flaxen-BVH

Flaxen-BVH is the hardware BVH builder of a mobile ray-tracing GPU. It reads a
cluster of up to 2,048 triangle boxes over the L2 fabric, snaps them to a
12-bit grid, sorts them by 30-bit Morton key in four lanes, builds a binary
radix tree bottom-up and writes it back as 64-byte 4-wide nodes. The design is
one top level, `flaxen_bvh`, around four instances of one hardened lane
partition, `bvh_lane`, in ASAP7 at 1.0 GHz.

![placed lane](doc/images/bvh_lane_placed.png)

The design is not signed off. The RTL, the testbench and both levels' flows
through placement are in place; routing, GDS and the full sign-off are open.

## Targets and results

FIGURES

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
