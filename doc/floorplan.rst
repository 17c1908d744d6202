Flaxen-BVH floorplan
====================

``flaxen_bvh`` is placed as four copies of one hardened lane, ``bvh_lane``,
around a north-south spine that holds the top's own logic. Both levels are
synthesised by OpenROAD-flow-scripts and placed by the team's own OpenROAD
stages in ``flow/``. Every size below is derived by those scripts from the
synthesised netlist, so the figures quoted are those of the run recorded at
the end of this document.

Lane
----

Outline
~~~~~~~

The width is set by the macro row. Six ``fakeram_256x128`` macros (16.72 x 84
um), three 16 um pin channels and four 2 um halos need 156.32 um, which is
rounded up to the 0.054 um site (156.33 um). The height comes from a starting
utilisation of 53%. The synthesised cell area and the macro area are divided
by 0.53 and by the core width, and rounded up to whole 0.27 um rows, but the
core is never taller than the specification's 31,925 um2 of die allow. A margin of 16
sites at each side and three rows at the bottom and top surrounds the core.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesised cell area
     - 8,219 um2 (63,323 cells, run 67)
   * - macro area
     - 8,427 um2
   * - core
     - 156.33 x 200.34 um, 53.1% at the start (201.15 um at 53%)
   * - die
     - 158.058 x 201.96 um, 31,921 um2, aspect ratio 1.28

The plan assumed 27,000 cells and a 142 um height. The lane RTL synthesises to
about 63,000 cells, which makes the lane 202 um tall. The aspect ratio stays
below 1.5.

Macros
~~~~~~

The macros stand upright in one row whose top edge is the core's north edge.
Their M4 pins are on one side, so they form three facing pairs, the left macro
of each pair mirrored (``MY``) and the right one in ``R0``, with the 16 um pin
channel inside the pair. From west to east the pairs hold the node SRAMs and
then the two sort SRAM pairs, so the sort SRAMs are nearest the pin edge. The
macros are found by master name and sorted by instance name. Their bottom edge
is put on the 0.048 um M4 pitch, so that every macro pin lies on a track.

Keep-outs are a 2 um halo round each macro, both as cut rows and as a hard
placement blockage, and a soft blockage over each pin channel. The soft
blockage keeps the global placer out of the channel but lets repair put
buffers next to the SRAM pins.

Logic band and pins
~~~~~~~~~~~~~~~~~~~

The logic fills the band under the macro row, 114 um tall. All 572 signal
pins are on the east edge beside this band, on M4 at every second track (1,185
places). M6 carries no pins. The tracks of both layers are offset by a quarter
pitch, so a mirrored lane would need to sit half an M4 pitch and half an M6
pitch off the top's grid at once, which no position gives. The
``clk`` pin is placed first, at the south end of the edge, so that it lies next
to the die centre in every orientation. The other pins are ordered by the pin
placer after a first placement of the cells.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps, the lane's supply pins
     - 0.288 um
     - 5.4 um

The SRAMs' M4 supply pins connect to the M5 straps above them. Well taps stand
every 25 um along each row. Signals route on M2 to M6, and M1 holds the rails
and the cells' pins.

Top
---

Outline
~~~~~~~

The lanes fill the four corners. The die width is two lane widths and the
spine. The spine width is set by the top's own synthesised area (cells and its
three SRAMs) at 44% over the full die height, and is capped where the die
reaches the specification's 180,000 um2. The lane uses 53%, but the top's
placement buffering adds about a fifth to its area, and at 53% the placed top
overflowed in global routing (see the runs record of the top's congestion).
With the cap the spine holds 44.9% in run 67.
The height is two lane heights and the channel between them, which is at most
10 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesised cell area
     - 19,168 um2 after tie cells (152,593 cells from synthesis, run 67)
   * - SRAM area
     - 2,897 um2
   * - spine
     - 118.75 um wide (121.18 um at 44%)
   * - channel
     - 9.96 um
   * - die
     - 434.86 x 413.91 um, 179,993 um2

The plan assumed 16,000 cells of the top's own and a 100 um spine. The
pipelined top RTL synthesises to 152,593 cells (commit ``251e023``).

Lanes
~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - ``clk`` pin
   * - ``u_lane0``
     - north-west
     - R0
     - (157.96, 212.94)
   * - ``u_lane1``
     - north-east
     - MY
     - (276.90, 212.94)
   * - ``u_lane2``
     - south-west
     - MX
     - (157.96, 200.94)
   * - ``u_lane3``
     - south-east
     - R180
     - (276.90, 200.94)

Every lane's pins face the spine, and every lane clock pin is 65.5 um
(Manhattan) from the die centre. The north lanes start on the M4 pitch and
the mirrored south lanes end half a pitch off it, which puts every lane pin
on a top M4 track. The channel keeps only its spine part of each row and has
a hard placement blockage over the lane columns, so it holds no cells.

Macros and bands
~~~~~~~~~~~~~~~~

The two output buffers stand on the south edge against the lanes, the west
one mirrored (``MY``) and the east one in ``R0``, so that their pins face each
other across the spine and no net has to cross a buffer. They end below the
south lanes' lowest pins, and the floorplan script stops if they would reach
them. The 64x28 stack stands at the spine centre, top-aligned with the
buffers, its pins toward the west buffer. An 8 um soft blockage lies in front
of each buffer's pins. The macro halos are as in the lane.

The ``l2_`` pins lie between the two buffers. Their registers are placed by
timing-driven placement, and their distance from the pins is given with the
results. The netlist ties 139 bits of ``l2_req_data`` low, and those pins
have no register.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - window
     - layers
   * - ``l2_`` (1,086)
     - south
     - between the output buffers
     - M5, M7
   * - ``cmd_``, ``ring_``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n`` (153)
     - west
     - the channel
     - M4, M6
   * - ``scan_`` (43)
     - north
     - the spine
     - M5, M7

All are at every second track. The channel window on the west edge has 182
places for its 153 pins.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2, M5, M6
     - as in the lane, over the spine
     -
     -
   * - M7
     - vertical straps over the whole die, landing on the lanes' M6 pins
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal mesh, VDD and VSS 25 um apart
     - 1.6 um
     - 50 um
   * - M9
     - vertical mesh, VDD and VSS 25 um apart, the top's supply pins
     - 1.6 um
     - 50 um

The M8 and M9 pitch follows the bumps, which stand on a 50 um grid for each
rail with VDD and VSS offset by 25 um. The connections M6 to M7 and M8 to M9
use cut pitches of 0.078 um and 0.114 um, because pdngen's default via arrays
break the spacing rules there. Signals route on M2 to M7.

Clock structure
---------------

Both levels build their register trees with BUFx12_ASAP7_75t_L buffers and
clock wires on M5, whose resistance is about a third of the platform's
estimate. Clock gates sit inside the trees as the RTL places them.

Each gate takes its clock its own subtree ahead of its registers, and its
enable loses that time. At the top, the placement stages read
``flow/flaxen_bvh/place.sdc``: the functional constraints, with each gate's
clock pin clocked early by a lead for its number of registers (80 ps up to
32 registers, 95 ps up to 64, 135 ps up to 128 and 190 ps above, from the
tree of run 53) and its registers at the edge again. Placement and its repair
then work on the enables with the time that they will have. The clock tree
stage and everything after it read the functional constraints alone, with
propagated clocks.

The tree builder would put the SRAMs on a macro tree of their own, clocked
well apart from the registers. Their clock pins are therefore taken off the
clock net before the tree is built. Afterwards each SRAM gets a BUFx12 beside
its clock pin, fed from a net of the SRAM's own gated tree within 40 um. The
net is the one whose arrival at the fast corner comes nearest to the mean
arrival of the registers that drive the SRAM's inputs, less 40 ps and the new
buffer's delay. The SRAM is then clocked about 40 ps ahead of its drivers, and
its 50 ps hold time comes mostly from the tree and not from hold buffers.

At the top the lane clock pins are also taken off before the tree. ``clk``
enters on the west edge at the north end of the channel window. A buffer at
the die centre, fed from the clock port, drives four branch buffers, one
beside each lane clock pin. The lane clock pins all lie the same distance
from the centre, so the four branches are equal. The top's registers must be
clocked with the lanes' registers, which sit the lane's mean insertion delay
behind the lane clock pin. A chain of BUFx4 delay buffers is therefore added
at the clock port in front of whichever side is early, until the mean
arrival of the top's registers and the lane pin arrival plus the lane
insertion agree within 10 ps at the slow corner. The lane insertion is read
from the routed lane's own timing report. The skew and insertion at both
levels are reported by the project's clock report (``make clock-report``),
because sign-off counts only one level's registers.

Port budgets
------------

Lane ports are registered on both sides, and one set of budgets serves all four
placements. The top takes 60% of the period on each boundary path, so the lane
sees 600 ps outside on every input and output. The top's budgets are the
specification's. Every budget counts from the mean clock arrival at the
registers (``at_mean_arrival``), with a BUFx4_ASAP7_75t_R driver and a 5 fF
load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, max
     - shift, max
   * - lane inputs and outputs
     - ``clk``
     - 600 ps
     - 6,000 ps
   * - ``l2_``
     - ``clk``
     - 650 ps
     - 650 ps
   * - ``cmd_``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``scan_in``, ``scan_out`` (top)
     - ``clk``
     - 500 ps
     - 5,000 ps
   * - ``ring_``
     - ``ring_clk``
     - 1,600 ps
     - 1,600 ps

Every minimum is 0. The reset pins and the crossings between ``clk`` and
``ring_clk`` are bounded to 1,000 ps by ``set_max_delay -ignore_clock_latency``
and have no hold check. In ``func`` the clocks run at 1,000 ps (``clk``) and
4,000 ps (``ring_clk``) and ``scan_en`` is 0. In ``shift`` both run at 10,000
ps and ``scan_en`` is 1.

Scan
----

Every flip-flop is swapped for its scan twin after the floorplan, by a script
on the database, since ``scan_replace`` crashes on this kit. ``DFFHQNx1`` to
``x3`` become ``SDFHx1`` to ``x3`` of the same threshold voltage. The chains
are stitched after global placement. The flops of a clock domain are cut into
strips along the edge that holds the scan pins, one strip a chain, and each
chain runs away from the edge in the near half of its strip and back in the
far half, in rows of 3 um. A chain never ends on the first stage of a
synchroniser. Every scan port gets a buffer next to its pin, and the RTL's
tie cells on ``scan_out`` are removed.

At the top, the chains of the top's own flops (16 to 20) are stitched again
once the clock tree stands (``flow/flaxen_bvh/scan_order.tcl``), in the same
flops and lengths: the flops of one clock leaf follow one another, leaves
that hang on one tree net follow one another, and both keep the order that
their flops had in the chain. A scan input then sees the skew between two
leaves only where the chain passes from one leaf to the next: 3,203 times in
23,516 flops on run 53's tree, against 18,287 in the chains stitched by
location alone, which put 14,393 of that tree's 18,499 hold buffers on scan
inputs. The repair buffers of the old
scan paths are removed. A link that runs further than 10 um from the flop
that drives it gets a BUFx2 beside that flop, so that the flop's functional
loads do not take the long scan wire too. The clock stage then repairs the
new scan paths.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - content
   * - lane
     - 0 to 3
     - the lane's flops, 2,314 a chain
   * - top
     - 0 to 15
     - lane ``l`` chain ``j`` on top chain ``4l + j``
   * - top
     - 16 to 19
     - the top's own ``clk`` flops, 4,974 a chain
   * - top
     - 20
     - the 127 ``ring_clk`` flops

Flow
----

Synthesis runs in ORFS at the slow corner with LVT, RVT and SLVT cells, no
adder map and ``DFFHQx4`` left out. The top is synthesised with ``bvh_lane`` as
a black box. Each later stage is one OpenROAD session that reads the previous
database and writes its own into ``build/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - database
     - script
     - content
   * - ``1_synth.v``
     - ``flow/LEVEL/config.mk``
     - netlist
   * - ``2_1_floorplan.odb``
     - ``flow/LEVEL/floorplan.tcl``
     - outline, rows, tracks, macros, keep-outs, tie cells
   * - ``2_2_pdn.odb``
     - ``flow/LEVEL/pdn.tcl``
     - well taps and power grid
   * - ``2_3_scan.odb``
     - ``flow/scripts/scan_swap.tcl``
     - scan flip-flops
   * - ``3_1_pins.odb``
     - ``flow/scripts/pins.tcl``
     - pins, after a placement that ignores them
   * - ``3_2_global.odb``
     - ``flow/scripts/global_place.tcl``
     - port buffers, timing-driven global placement, design repair
   * - ``3_3_stitch.odb``
     - ``flow/scripts/scan_stitch.tcl``
     - scan chains
   * - ``3_place.odb``
     - ``flow/scripts/detail_place.tcl``
     - ``scan_en`` port buffer and tree, repair, setup repair, detailed
       placement
   * - ``4_cts.odb``
     - ``flow/scripts/clock_tree.tcl``
     - clock tree, SRAM clock buffers; at the top the scan chains again by
       clock leaf, copies of the clock gates whose enables miss in the first
       levels of their subtrees, delay buffers that bring every register to
       the latest arrival, and the lane branches; hold repair, which at
       the top may also use the kit's hold cells ``HB1xp67`` to ``HB4xp67``
   * - ``5_1_grt.odb``
     - ``flow/scripts/global_route.tcl``
     - global routing, repair on its parasitics, antenna check
   * - ``5_2_route.odb``
     - ``flow/scripts/detail_route.tcl``
     - detailed routing
   * - ``5_3_eco.odb``
     - ``flow/scripts/timing_eco.tcl``
     - hold and setup repair on extracted parasitics, routing again
   * - ``6_final.odb``
     - ``flow/scripts/final.tcl``
     - fillers, DEF, netlist, SDC, SPEF; the GDS is streamed by KLayout

The routed lane is abstracted for the top by ``flow/scripts/abstract.tcl`` as
a LEF (``bvh_lane.lef``) and a timing model for each corner
(``bvh_lane_slow.lib``, ``bvh_lane_typical.lib``, ``bvh_lane_fast.lib``),
each corner in a session of its own, from the routed database with its SPEF
and from the constraints without ``set_driving_cell``. Settings of each
level are in ``flow/LEVEL/settings.tcl``. The top's global and detailed
placement read ``flow/flaxen_bvh/place.sdc`` in place of the functional
constraints, and its clock scripts (``block_clock.tcl``, ``scan_order.tcl``,
``gate_push.tcl``, ``tree_balance.tcl``) are inputs of its stages from the clock tree on. A stage is redone when the content of
one of its inputs changes, since ``make`` compares hashes of the inputs and not
dates. ``make flow`` builds both levels.

CI runs the lane through stitching (``make ci-flow``) and fails on a
constraint that matches nothing, an unconstrained endpoint, an illegal macro
or an unconnected supply pin. In ``shift`` OpenSTA passes no clock edge through
a clock gate whose test enable is held at 1, so unconstrained endpoints are
judged in ``func`` only. ``make floorplan-check`` holds the stitched lane and
its settings to the floorplan and scan rules with ``tests/floorplan_check.tcl``,
and then runs it on ``tests/cases/floorplan_bad.tcl``, a lane with a macro
upside down, a pin on the north edge and a cut chain, which must fail.

Results
-------

The figures of each run are in the runs records: the lane's placement, clock
tree, routing and sign-off, and the top's congestion and placement. In short,
the routed lane has 72,709 cells at 58.4% of its core, 15.6% SLVT, a clock
tree of 449.5 ps mean insertion at the slow corner, and sign-off open on IR
drop (0.565% against its 0.5% share), slew at 44 pins and 1.5 ps of setup.
The top, placed on the placed lane's abstract with the pipelined packer, has
161,868 cells and 8.8% SLVT, and misses setup by 307 ps in the packer's pop
accounting. Its floorplan routed globally without overflow on the netlist
before the packer's pipelining; the new placement has not been routed.
