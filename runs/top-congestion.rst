Top routing congestion
======================

Global placement of run 10 reported 39% of the routing tiles overflowed, so
the placed top of that run (RTL ``fa11c50``, die 408.46 x 413.91 um, spine
92.34 um) was taken through global routing alone, on M2 to M7 with the stock
adjustment of 0.25 on every layer and three extra iterations, before the
clock tree. It ended with 1,225 overflowed edges, nearly all horizontal and
in one place, over and along the east side of the east output buffer::

  Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  Total    5895373    3217054  54.57%      11 / 8 / 1225

  srcs: net:_105655_ net:u_obuf0.rdata\[15\] net:net46314
  comment: capacity:1 usage:3 overflow:2   bbox = (225.15, 92.91) - (225.72, 93.48)

Both buffers' read data and ``obuf_wdata`` went to logic in the 19 um strip
east of that buffer. Over a macro only M6 runs horizontally, and the M6
straps take about 13% of it. A little vertical overflow (M3, 90) lay in the
spine beside the east lanes' pins, where the spine was 59% full after
placement buffering. The fabric band, the west pins and the channel showed
none.

Each try below was taken from the floorplan through detailed placement with
the flow's own scripts on 4 threads and then through global routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
     - spine / die width (um)
   * - run 10
     -
     - 8
     - 90
     - 634
     - 35
     - 440
     - 18
     - 1,225
     - 92.34 / 408.46
   * - try 1
     - spine at 40% of the top's synthesised area, density 0.50
     - 0
     - 1
     - 27
     - 2
     - 11
     - 1
     - 42
     - 122.31 / 438.43
   * - try 2
     - buffers on the south edge against the lanes, pins facing across the
       spine, stack at the spine centre
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 122.31 / 438.43
   * - try 3
     - as try 2, spine at 44%, density 0.55
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 111.19 / 427.30

Widening alone left the residue at the buffer, so the cause is nets that
cross a buffer, not the spine's density. Try 3 is kept, and also routes with
no overflow under per-layer adjustments of 0.5 on M2, 0.35 on M3, 0.25 on M4
and 0.2 above, which keep M2 and M3 free for pin access and allow for the
straps on M5 to M7. The ``l2_`` registers moved closer to their pins (median
26.4 um before, 19.3 um after, and 459 of 947 still more than 20 um away), so
the 20 um rule of the floorplan description is still not met. Global
placement's own congestion estimate still reported about 36% of tiles
overflowed in every try while global routing ended at zero; the cause of that
difference was not found.

Not run in these tries: the clock tree (clock nets were routed unbuffered on
M4 to M7) and detailed routing. The slow-corner setup WNS of try 3 was
-1,144 ps against -1,063 ps for run 10, with the packer RTL before its
pipelining, and was not analysed further.
