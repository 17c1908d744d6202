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
     - asynchronous to ``clk``; every crossing is synchronised inside

In scan shift every clock runs at 100 MHz with ``scan_en`` high.

Resets
------

Both resets are active low and asynchronous at the pins. Each must stay
asserted for at least 8 cycles of its own clock while that clock runs.

* ``rst_n`` alone aborts a build. The builder withdraws a request that the
  fabric has not yet taken, keeps ``cmd_ready`` low, and after the reset keeps
  ``l2_rsp_ready`` high and discards every response of the aborted build until
  no read or write is outstanding. Writes issued before the reset may still
  land in L2 after it.
* ``ring_rst_n`` alone leaves a build untouched. A frame or answer in progress
  on the ring is lost and the host starts again.
* Both together are a power-on reset and clear the builder's count of
  outstanding L2 traffic. Assert both together only while the L2 fabric holds
  no request or response of the builder.

L2 fabric
---------

The fabric must accept up to 64 outstanding reads and any number of
outstanding writes, may return read data and write acknowledgements in any
order, and must echo the request tag on every response. Input and output
budgets are 650 ps of the 1 ns period, so the fabric side must be a
repeater-only route. ``l2_req_ready`` goes straight to a clock-gate enable
inside the block and is the only ``l2_`` pin with logic behind it.

Lane placement
--------------

The top holds four instances of the hardened lane, placed as north-west R0,
north-east MY, south-west MX and south-east R180, so every lane's pins face the
spine. One set of lane port budgets (600 ps each side of the lane boundary)
holds in all four placements.

Hand-off views
--------------

``make views`` writes the views below into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``flaxen_bvh.gds``, ``bvh_lane.gds``
   * - abstract
     - ``bvh_lane.lef``, ``flaxen_bvh.lef``
   * - timing
     - Liberty per corner for the lane and the top
   * - netlist
     - ``flaxen_bvh.v``, ``bvh_lane.v``
   * - parasitics
     - SPEF per corner for each level
   * - constraints
     - the functional and shift SDC of each level
