Integration notes
=================

``flaxen_bvh`` is delivered as a hardened block with its own power grid up to
M9. This page lists what the chip integration must provide and what it can
rely on. Port tables are in the interface description.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - notes
   * - ``clk``
     - 1.0 ns
     - the GPU core clock
     - 30 ps setup and 8 ps hold uncertainty in the constraints
   * - ``ring_clk``
     - 4.0 ns
     - the register ring clock
     - asynchronous to ``clk``; every crossing is synchronised inside; may
       stop between frames, and builds go on

In scan shift every clock runs at 100 MHz with ``scan_en`` high.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronised
inside the block and every flip-flop takes it synchronously, so each clock
must run while its reset is asserted. Each reset must stay asserted for at
least 8 cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - sequence
     - pins
     - the integration must
     - effect
   * - power-on
     - ``rst_n`` and ``ring_rst_n`` asserted at once for at least 4 cycles of
       ``clk``
     - assert both only while the L2 fabric holds no request or response of
       the builder
     - clears the builder's count of outstanding L2 reads and writes
   * - core reset
     - ``rst_n`` alone
     - accept that writes issued before the reset may still land in L2 after
       it
     - aborts a build
   * - ring reset
     - ``ring_rst_n`` alone
     - start again any frame whose answer has not arrived
     - leaves a build untouched

Resets act alone when their pins do not overlap and, where ``rst_n`` is
released first, ``ring_rst_n`` is asserted at least 2 cycles of ``clk`` after
it. Any other overlap may be taken either way, so the power-on rule on the L2
fabric applies to it.

A core reset alone withdraws a request that the fabric has not yet taken. The
ports then go idle and come back on the edges below, which are rising edges of
``clk`` counted from the first edge that samples ``rst_n`` asserted or
released (edge 1). The synchroniser takes edges 1 and 2, the spine's two reset
stages edges 3 and 4, and the port registers take the reset at edge 5.

.. list-table::
   :header-rows: 1

   * - port
     - after assertion
     - after release
   * - ``l2_req_valid``, ``l2_rsp_ready``
     - low from edge 5
     - ``l2_rsp_ready`` high from edge 5; requests only for a new build
   * - ``cmd_ready``
     - low from edge 5
     - high from edge 5 at the earliest, once no L2 traffic is outstanding
   * - ``cmd_done``
     - low from edge 5
     - pulses only for a build accepted after the reset
   * - ``ring_out_valid``
     - low from ring edge 3 after ``ring_rst_n`` falls
     - answers the first frame whose command byte is sampled with
       ``ring_rst_n`` high

After a core reset the builder keeps ``l2_rsp_ready`` high and discards every
response of the aborted build until no read or write is outstanding, and
``cmd_ready`` stays low until then. A register access over the ring is refused
until the ring node has seen the core leave reset. A frame whose command byte is
sampled eight ring cycles or more after ``rst_n`` is released is not refused.
The ring port takes no byte while ``ring_rst_n`` is asserted, and a frame or
answer in progress on the ring when it is asserted is lost. The
specification fixes no order in which the two pins are released after a
power-on reset. The figures of this section are the specification's (Clocks,
resets, scan and clock gating).

L2 fabric
---------

The fabric must accept up to 64 outstanding reads and any number of
outstanding writes, may return read data and write acknowledgements in any
order, and must echo the request tag on every response. Input and output
budgets are 650 ps of the 1 ns period, so the fabric side must be a
repeater-only route. ``l2_req_ready`` goes straight to a clock-gate enable
inside the block and is the only ``l2_`` pin with logic behind it.

Scan
----

The block has 21 scan chains, chain ``k`` running from ``scan_in[k]`` to
``scan_out[k]``, and one ``scan_en``. Chains 0 to 15 run through the lanes
(chain ``j`` of lane ``l`` is top chain ``4l + j``), chains 16 to 19 hold the
top's own ``clk`` flip-flops and chain 20 holds the ``ring_clk`` flip-flops.
Every chain stays in one clock domain, so no lockup latch is needed, and chain
20 is shifted by ``ring_clk``. The chain lengths are given in the floorplan
document, section Scan.

``scan_en`` selects the scan input of every flip-flop and drives the test
enable of every clock gate, so all gates are open while it is high. There is
no other test pin. The shift constraints run both clocks at 10 ns (100 MHz)
and hold ``scan_en`` at 1, and the functional constraints hold it at 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, max
     - shift, max
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 500 ps
     - 5,000 ps
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``ring_clk``
     - 500 ps
     - 5,000 ps

Every minimum is 0, with a BUFx4_ASAP7_75t_R driver and a 5 fF load. In shift
the ``l2_``, ``cmd_`` and ``ring_`` ports keep their functional budgets. Note
that ``scan_en`` is a constant in both modes and the constraints have no
capture mode, so the switch between shift and capture is not timed by the
block's sign-off.

Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain.
Its supply pins are its M9 straps and nothing else, and every lane is fed
through the top's grid.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - use
   * - M9
     - vertical
     - 2.0 um
     - 50 um a rail
     - supply pins. The bumped straps are centred at 12.5 + 50i um
       (``VSS``) and 37.5 + 50i um (``VDD``), each with a second strap of its
       rail 12.5 um to the east
   * - M8
     - horizontal
     - 2.0 um
     - 50 um a rail
     - mesh under M9, at the same offsets in y
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - over the whole die, landing on the lanes' M6 supply pins

The grid expects a bump over every bumped M9 strap every 50 um, each rail on
its own 50 um grid with ``VDD`` and ``VSS`` offset by 25 um in both
directions. Measured from the die's lower-left corner, ``VSS`` bumps stand at
(12.5 + 50i, 12.5 + 50j) um and ``VDD`` bumps at (37.5 + 50i, 37.5 + 50j) um,
with a pad 16 um across. The top's sign-off configuration models each bump as
three feed points 6 um apart along its strap, 64 ``VDD`` bumps and 72 ``VSS``
bumps on the die of 434.862 x 413.910 um.

The static IR-drop limit of 2.5% a rail is shared as 0.5% inside a lane and
2.0% at the top (the specification, Floorplan and power), counting each
256x128 SRAM at 5 mW and the 64x28 at 1.5 mW. It is measured from the feed
points, so the drop in the bumps, the package and the chip's own grid is not
part of it.

Outline and keep-outs
---------------------

The die is a rectangle. Its size follows from the top's synthesised area (the
floorplan document, Top), so the outline of record is the ``SIZE`` of
``flaxen_bvh.lef`` in the hand-off views. The signal pins stand on three edges,
every pin at every second track of its layer.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``l2_``
     - south, between the two output buffers
     - M5, M7
   * - ``cmd_``, ``ring_``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - west, in the window of the channel between the lanes
     - M4, M6
   * - ``scan_``
     - north, over the spine
     - M5, M7

Nothing may route over the block. The top routes signals on M2 to M7 and its
power grid covers the whole die up to M9. The LEF abstract puts one
obstruction on every layer that the block uses, over the area where it is
used, and only the bump connection through V9 and the Pad layer is left
above the block. The M6 and M8
straps run to the die edge, where they are not pins, so the chip's shapes on
those layers must keep their spacing from the outline. The blockages inside
the block (macro halos, the channel between the lanes, the pin channels of
the output buffers) need nothing from the integration.

Lane placement and port budgets
-------------------------------

The top holds four instances of the hardened lane, placed as north-west R0,
north-east MY, south-west MX and south-east R180, so every lane's pins face the
spine. One set of lane port budgets holds in all four placements. For an input
the figure is the input delay, the part of the path outside the lane before
its pin, and for an output the output delay, the part after its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - width
     - func, max
     - shift, max
     - min
     - driver
     - load
   * - ``rst_n``
     - in
     - 1
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``xi_valid``, ``xi_data``
     - in
     - 250
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``offs_valid``, ``offs_value``
     - in
     - 12
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``ctl_lane``, ``ctl_phase``, ``ctl_start``, ``ctl_pass``,
       ``ctl_count``, ``ctl_credit``
     - in
     - 23
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``scan_in``
     - in
     - 4
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``xo_valid``, ``xo_data``
     - out
     - 250
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``hist_valid``, ``hist_count``
     - out
     - 11
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``ctl_done``, ``ctl_idle``, ``ctl_error``, ``ctl_root_valid``,
       ``ctl_root_index``
     - out
     - 15
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``scan_out``
     - out
     - 4
     - 600 ps
     - 6,000 ps
     - 0
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``scan_en``
     - in
     - 1
     - held at 0
     - held at 1
     -
     - BUFx4_ASAP7_75t_R
     -

``clk`` is the lane's clock and carries no budget.

Every lane port is registered inside the lane and faces a register in the
spine, so each boundary path runs from register to register across one lane
edge. The top takes 60% of the period on each such path and the lane 40%. The
lane therefore sees 600 ps outside on every input and output in ``func`` and
6,000 ps of the 10 ns period in ``shift``, and keeps 400 ps (4,000 ps) for its
own side, out of which the setup uncertainty is taken. Budgets count from the
mean clock arrival at the lane's registers, not from the clock pin, so the
lane's clock insertion does not eat into either side. The top clocks its own
registers with the lane registers, at the lane clock pin arrival plus the
lane's insertion delay, so both sides count from the same edge (the floorplan
document, Clock structure). Mirroring a lane changes neither its internal
paths nor that reference, so the lane's sign-off with this one set covers all
four instances. The spine's routes to the four lanes differ in length, and
each must fit in the top's 600 ps, which the top's own timing checks. A
minimum of 0 on both sides makes each side meet hold on its own. The lane's
constraints and its sign-off configuration hold the same figures, and the
floorplan document, section Port budgets, gives them with the top's.

Hand-off views
--------------

``make views`` writes the views of three designs into ``build/views/``, one
folder each, and ``make views-lane``, ``make views-eco`` and ``make
views-top`` build one folder alone.

.. list-table::
   :header-rows: 1

   * - folder
     - design
     - built from
   * - ``bvh_lane``
     - the frozen lane
     - ``build/bvh_lane``
   * - ``bvh_lane_eco``
     - the lane with the parity ECO, on the routed frozen lane, with the same
       cell name, ports, pins and outline
     - ``build/eco/bvh_lane``
   * - ``flaxen_bvh``
     - the top
     - ``build/flaxen_bvh``

Each folder holds the files below, where ``LEVEL`` is ``bvh_lane`` or
``flaxen_bvh``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - content
   * - ``LEVEL.gds``
     - layout
     - the level's ``6_final.gds``. The top's holds the frozen lane's layout.
       The SRAM cells are empty, since the kit's SRAM models ship no layout
   * - ``LEVEL.lef``
     - abstract
     - outline, pins and one obstruction on every layer used, over its used
       area, written from the routed database
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing
     - a timing model for each corner (the kit's SS, TT and FF libraries),
       each written in an OpenROAD session of its own from the routed
       database, its SPEF and the functional SDC without
       ``set_driving_cell``
   * - ``LEVEL.v``
     - netlist
     - the routed netlist without fillers and tap cells. The top's
       instantiates ``bvh_lane`` as a cell
   * - ``LEVEL.spef``
     - parasitics
     - the level's own nets, from its routed database
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints
     - the level's constraints as written, one file a mode. The lane's are
       its port budget constraints
   * - ``manifest.txt``
     - record
     - the commit of the checkout that wrote the views, whether its working
       tree had changes (and which), the SHA-1 of the source database and of
       every file above

No top is built around the ECO lane. The ECO lane keeps the cell name, ports,
pins and outline of the frozen one, so its views stand in for the frozen
lane's under the top.

The lines of the manifest that list the files are in ``sha1sum`` format, so
``sha1sum -c manifest.txt`` in the folder checks them. A view is rewritten
only when the content of one of its inputs changes. Like ``make lane``, the
views depend on their level's routed database, so ``make views-top`` builds
the top first if it is missing or out of date. A source file that the
database's stage should have written and did not (the SPEF or the netlist)
stops the build with its name.

The timing models are written one corner to a session, because a session
with several corners gives every model the slow clock-to-output and hides
hold misses in the fast one. The top's models read the frozen lane's own
models, so they do not show the ECO. The SRAMs have one typical view, which
every corner reads, and the constraints give them a 10% derate in its place,
so the models' SRAM arcs are estimates.

The SDC files source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` names the register
nearest the mean clock arrival as the reference pin of every port budget.
They are read as written in OpenROAD and OpenSTA with that file present. A
tool without it needs each such reference resolved to its register pin
first.

The ASAP7 platform of the flow has one set of extraction rules
(``rcx_patterns.rules``) with a single process corner, model 0, and its
``setRC.tcl`` has one resistance and capacitance per layer. There is
therefore a single RC corner. Each level is extracted once with it, and the
same SPEF serves the slow, typical and fast timing corners, which differ only
in their cell libraries. No worst-case or best-case RC SPEF exists.
