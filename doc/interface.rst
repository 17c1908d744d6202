Flaxen-BVH interface
====================

``flaxen_bvh`` has four ports besides its clocks, resets and scan: the L2
fabric port, the command port, the register ring and the scan port. All
``l2_`` and ``cmd_`` signals are synchronous to ``clk`` and all ``ring_``
signals to ``ring_clk``. Every ``l2_`` and ``cmd_`` pin has a register next to
it inside the block.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``cmd_valid``
     - in
     - 1
     - descriptor valid
   * - ``cmd_ready``
     - out
     - 1
     - the builder takes the descriptor in a cycle with both high
   * - ``cmd_desc``
     - in
     - 128
     - build descriptor
   * - ``cmd_done``
     - out
     - 1
     - one-cycle pulse when the build's last write is acknowledged
   * - ``l2_req_valid``
     - out
     - 1
     - request valid
   * - ``l2_req_ready``
     - in
     - 1
     - the fabric takes the request in a cycle with both high
   * - ``l2_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``l2_req_addr``
     - out
     - 34
     - line address
   * - ``l2_req_tag``
     - out
     - 11
     - read: line offset from the header line (0 to 768); write: output
       node index
   * - ``l2_req_data``
     - out
     - 512
     - write data
   * - ``l2_rsp_valid``
     - in
     - 1
     - response valid
   * - ``l2_rsp_ready``
     - out
     - 1
     - the builder takes the response in a cycle with both high
   * - ``l2_rsp_write``
     - in
     - 1
     - 1 for a write acknowledgement, 0 for read data
   * - ``l2_rsp_tag``
     - in
     - 11
     - the request's tag
   * - ``l2_rsp_data``
     - in
     - 512
     - read data
   * - ``ring_in_valid``
     - in
     - 1
     - byte valid
   * - ``ring_in_data``
     - in
     - 8
     - byte
   * - ``ring_out_valid``
     - out
     - 1
     - byte valid
   * - ``ring_out_data``
     - out
     - 8
     - byte
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 21
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - scan chain outputs (tied low in the RTL)

L2 fabric port
--------------

Both directions use valid and ready. A request stays unchanged while valid is
high and ready low, except that a core reset withdraws a request that is still
waiting, so the fabric must allow a request to fall without being taken. Reads and writes share the request channel; read data and
write acknowledgements share the response channel and may return in any
order. At most 64 reads are outstanding. The fabric must accept a response
channel back-pressure of any length.

Command port
------------

A descriptor is taken in a cycle with ``cmd_valid`` and ``cmd_ready`` high.
``cmd_ready`` is low while a build runs, while outstanding L2 traffic of an
aborted build drains, and while the core is in reset. While the builder is idle
and no L2 traffic is outstanding, ``cmd_ready`` is high in every second cycle.
A command presented while the builder is busy waits on the port. ``cmd_valid``
and ``cmd_desc`` may change or fall while a descriptor waits. The descriptor of
the cycle that takes it is built.

Register ring
-------------

The ring port carries bytes, one a ``ring_clk`` cycle with valid high. The
bytes of a frame may have idle ring cycles between them, and the node has no
time-out. A frame starts with a command byte: bit 7 is 1 for a write, bits 6:0
the register address. A write frame has four data bytes after it, least
significant first. The node answers each frame with a status byte, 0x00 for
done and 0x01 for refused, and a read that is done adds four data bytes, least
significant first. The host sends the next frame only after the last byte of
the answer. Bytes that arrive while an access is in progress are dropped. An
access is in progress from its command byte through the ring cycle of its last
answer byte.

An access is refused while the core is in reset. An access that the core has
not completed when a core reset starts is refused. One that it has completed
may be answered done, a read with the value it read before the reset. Every
register is 32 bits.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - read
     - 0x464C5842
   * - 0x01
     - ``STATUS``
     - read
     - bit 0 busy (from the cycle after a descriptor is taken to its
       ``cmd_done``), bit 1 ``box_error`` (sticky: a non-finite or
       overflowing box or header), bit 2 ``desc_error`` (sticky), bit 3
       draining (traffic of an aborted build is outstanding, with busy 0),
       bits 6:4 phase
   * - 0x02
     - ``CONTROL``
     - write
     - writing 1 to bit 0 clears both sticky errors; reads as 0. Write
       ``CONTROL`` only while no build runs or waits, because a clear during
       a build hides that build's errors.
   * - 0x03
     - ``BUILD_CYCLES``
     - read
     - cycles of the last completed build
   * - 0x04
     - ``CONFLICT_CYCLES``
     - read
     - conflict cycles of the last completed build
   * - 0x05
     - ``NODE_COUNT``
     - read
     - output nodes of the last completed build
   * - 0x06
     - ``BUILD_COUNT``
     - read
     - completed builds since the core reset, modulo 2^32
   * - 0x07
     - ``SCRATCH``
     - read and write
     - no effect on the builder

Other addresses read as zero and ignore writes. A write to a read-only
register is answered done and changes nothing. ``BUILD_CYCLES``,
``CONFLICT_CYCLES`` and ``NODE_COUNT`` change in the cycle of a build's
``cmd_done``. A core reset sets every register but ``ID`` to 0, ``SCRATCH``
and the sticky errors included, and ``STATUS.draining`` then shows the aborted
build's outstanding traffic. A ring reset changes none.

With the parity ECO, a lane that reads a node record failing its parity check
raises its sticky error, so ``STATUS.box_error`` is also set by a parity error.
As for a box error, the bit is set when the OR of the four lanes' errors rises,
so a parity error in a build whose lanes already hold an error does not set it
again after a clear. The output of a build that ends with the bit set is not to
be used. The Parity ECO chapter gives the check, its timing and the build's
outcome. The frozen design is unchanged, and its ``box_error`` reports boxes
and headers only.

Lane ports
----------

The lane's ports are registered on both sides.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the spine's reset pipeline
   * - ``xi_valid``
     - in
     - 2
     - inbound channel valid
   * - ``xi_data``
     - in
     - 248
     - inbound channels, 124 bits each
   * - ``xo_valid``
     - out
     - 2
     - outbound channel valid
   * - ``xo_data``
     - out
     - 248
     - outbound channels, 124 bits each
   * - ``hist_valid``
     - out
     - 1
     - a digit count this cycle, digits 0 to 63 in order
   * - ``hist_count``
     - out
     - 10
     - records of this lane with that digit
   * - ``offs_valid``
     - in
     - 1
     - an offset this cycle, digits in order
   * - ``offs_value``
     - in
     - 11
     - first sorted position of that digit for this lane
   * - ``ctl_lane``
     - in
     - 2
     - the lane's number, tied in the spine
   * - ``ctl_phase``
     - in
     - 3
     - phase
   * - ``ctl_start``
     - in
     - 1
     - one-cycle phase start
   * - ``ctl_pass``
     - in
     - 3
     - scatter pass
   * - ``ctl_count``
     - in
     - 12
     - box count of the build
   * - ``ctl_credit``
     - in
     - 2
     - number of queue entries (0 to 2) of this lane granted this cycle, each
       returning one credit
   * - ``ctl_done``
     - out
     - 1
     - the lane has issued all the reads of its phase
   * - ``ctl_idle``
     - out
     - 1
     - nothing is in flight inside the lane
   * - ``ctl_error``
     - out
     - 1
     - sticky error, cleared at the start of load
   * - ``ctl_root_valid``
     - out
     - 1
     - one-cycle pulse: the root has been formed in this lane
   * - ``ctl_root_index``
     - out
     - 11
     - the root's internal node index
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (tied low in the RTL)
