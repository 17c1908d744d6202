Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, and a second reading of the plan added four cases (R2-1 to R2-4).
The specification's changes to the plan (fragment store, outstanding counts,
ring reset rules, snapping, refit slots) were reviewed the same way, from the
requirements and the specification alone (R3-1 to R3-9).
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``); run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Packing through the single-port output buffers and stack costs about
       four cycles a node, so a 2,048-box build with 990 to 1,365 nodes misses
       6,500 cycles.
     - high
     - Nodes go straight to the L2 write register when the port is ready; the
       buffers only absorb back-pressure; the top stack entries are registers;
       the pack budget is derived with a cycle model.
     - ``workload`` (``FIGURE build_cycles``), ``equal``; the pack cycle
       model
   * - DR-2
     - Depth-first packing sends most reads to one lane at a time, so one
       node in flight takes 2,200 to 4,400 cycles.
     - high
     - Several nodes in flight, one node read and one leaf read a lane a
       cycle on the shared lane ports.
     - ``workload``, ``equal``
   * - DR-3
     - Sibling leaves one cycle apart: the second reads the parent's word
       before the first one's write has landed and merges old data.
     - high
     - Each refit slot keeps the first-arrival records of the last three
       cycles and forwards them on a parent match.
     - ``small`` (``pairs_16``), every 2,048-box run
   * - DR-4
     - The first-arrival record with a 12-bit child reference needs 101 bits
       and collides with the parity bits from bit 100.
     - medium
     - Leaf flag and side follow from the far end of the range, giving
       exactly 100 bits.
     - ``equal``, ``planar`` (longest prefixes)
   * - DR-5
     - A one-box cluster has a leaf as its root, so no node word is written
       and the packer reads the previous build's node 0.
     - medium
     - A leaf root is written as one node with that leaf as its only child.
     - ``small`` (1 to 5 boxes right after a 2,048-box build)
   * - DR-6
     - A registered ``l2_req_ready`` skips one request and repeats the next
       when ready drops for one cycle.
     - high
     - The raw pin drives the clock-gate enable of the request registers.
     - ``ready_drops`` (every request exactly once)
   * - DR-7
     - A closed clock gate keeps a unit's random start state through a
       synchronous reset.
     - high
     - Every gate is held open while its domain's synchronised reset is
       asserted; minimum reset length 8 cycles. The ring node's read data,
       which has no reset, is the exception.
     - gate-level simulation from random and all-ones starts; four-state
       simulation after reset
   * - DR-8
     - Responses and acknowledgements of a build aborted by a core reset are
       taken into the next build.
     - high
     - Outstanding reads and writes are counted in registers that only both
       resets together clear; after a core reset every response is discarded
       until both counts are zero, and ``cmd_ready`` waits for that.
     - ``core_reset`` (mid-load, mid-pack, two quick resets)
   * - DR-9
     - Lanes that leave reset after the spine receive credits returned by
       records in flight and overfill a queue.
     - medium
     - One reset synchroniser and two register stages to every partition;
       credits and queues set at every pass start.
     - ``core_reset`` (mid-sort, then a full build)
   * - DR-10
     - Cell estimates leave out SRAM hold buffers and the crossbar queues.
     - high
     - SRAM clocks run early on the register tree; the crossbar structure is
       stated; the planned size is corrected after the first synthesis.
     - first synthesis and placement cell counts in ``runs/``
   * - DR-11
     - The top's branch to the lane clock pins adds 30 to 75 ps that a
       balance to the lane insertion alone misses.
     - medium
     - Four equal branches; the top balances to the lane pin arrival plus the
       lane insertion.
     - flat timing across both levels and the clock report at the lane
       ports (``make flat-timing``, ``make clock-report``), both on the
       routed top of run 42. The four lane pins lie within 4.1 ps of each
       other, and the lanes' registers 41.1 ps ahead of the top's mean at
       the slow corner and 19.7 ps at the fast one. Flat timing fails on the
       top's own setup and hold misses (``runs/top-route.rst``).
   * - DR-12
     - Six SRAMs over the lane macro row reach about 2.4 W/mm2, above a 1.75%
       top share of the drop.
     - medium
     - Shares of 0.5% in the lane and 2.0% at the top; M8 and M9 sized over
       the macro rows first.
     - ``ir`` check at both levels: the lane's passes in sign-off run 21
       (0.403% on VDD against its 0.5% share; run 17 read 0.565%). The
       top's fails in run 42: 2.335% on VDD at the output buffer SRAM
       ``u_obuf1`` and 2.188% on VSS at the stack SRAM, against its 2.0%
       share (``runs/top-route.rst``)
   * - DR-13
     - A lane only as wide as its macro row leaves slivers without taps or
       halos.
     - medium
     - Lane width from the macro row with channels and halos, height from
       utilisation; lane ports merged into shared record channels.
     - CI floorplan check; ``placement`` check
   * - R2-1
     - A maximum rounded up to 4,096 and clamped to 4,095 cuts off geometry
       at the far face of the grid.
     - high
     - Minimum and maximum are both stored as the number of the cell that
       holds them (rounded down); the decoded upper plane is that number plus
       one, for grid boxes and for 8-bit child boxes alike.
     - ``small`` (``top_face_4``); the model's containment check on every
       case
   * - R2-2
     - Tagged reads that return out of order corrupt boxes that straddle two
       lines, or take a box line as the header.
     - high
     - The header is read alone first; the tag is the line offset; a box that
       straddles lines is joined in a fragment store in the idle output
       buffers, so box lines may return in any order.
     - ``reorder``
   * - R2-3
     - Two core resets in a row flip a generation bit back, and an old write
       lands after the new build has written the same node.
     - high
     - No generation bit: outstanding counts that only both resets clear,
       discarding every response after a core reset until they reach zero,
       and ``cmd_ready`` low until then, so no old write is still in flight
       when a new build starts.
     - ``core_reset`` (two resets in quick succession)
   * - R2-4
     - A core reset during a ring write clears the acknowledge while the
       request is still high, so the write is done again after the reset.
     - medium
     - The ring node sees the core reset through its own synchroniser and
       answers the access as refused; the core side takes a new request only
       after it has seen the request low. A read whose acknowledge the ring
       side took before the reset is answered with the value read before it,
       since the read data is held through a core reset.
     - ``ring_reset`` (core reset during a ring write), ``core_reset`` (reads
       met by a core reset)
   * - R3-1
     - A refit slot's single-port node SRAM needs a read and a write for a
       second arrival that misses the forwarding table, so back-to-back inbound
       arrivals could lose a record.
     - high
     - The first arrival's write lands in the cycle after its test, node-record
       writes wait in a queue, and each slot keeps one queue entry free for an
       inbound arrival; assertions flag an overflow.
     - every run of both testbenches (assertions). A unit testbench of the
       refit unit (140 refits) was run while the unit was written and is not
       kept. Not proved: the bound rests on at most 123 remote arrivals a
       build.
   * - R3-2
     - One stack walked depth-first keeps reads in one lane, so the pack phase
       takes about 2,000 cycles and the build misses 6,500.
     - high
     - Four contexts and one work list per lane, reads to all lanes at once.
     - ``workload`` (6,461 cycles without conflicts)
   * - R3-3
     - A ring reset that overlaps a core reset clears the outstanding counts
       while responses are in flight.
     - high
     - Integration rule: both resets together only with the fabric empty.
     - none in the testbench; stated in the integration notes
   * - R3-4
     - A scale rounded up to the nearest FP32 value puts the far face just
       above 4,096 cells, outside the decoded box.
     - medium
     - The driver's scale is rounded toward zero, and the decoded box is
       closed.
     - the model's containment check; ``top_face_4``, ``grid_limit_16``
   * - R3-5
     - Subnormal inputs taken as zero can lose containment by less than
       ``2^-126 s`` cells.
     - low
     - None; written down as a limit of the snapping arithmetic.
     - not tested
   * - R3-6
     - The ring's behaviour around its reset was not specified.
     - medium
     - The specification states when the ring port goes quiet and takes bytes
       again; a frame cut by a ring reset is lost.
     - ``ring_reset``
   * - R3-7
     - The floorplan and power plan were missing from the specification.
     - medium
     - Added, with the floorplan description for the derivation.
     - CI floorplan check
   * - R3-8
     - A core reset withdraws a request that the fabric holds waiting.
     - low
     - Stated as a rule of the L2 port.
     - ``core_reset``
   * - R3-9
     - The stack bound's derivation was wrong as worded.
     - low
     - Replaced by the packer's limit on pops and its derivation.
     - every run's stack assertions. A unit testbench of the packer was run
       while the packer was written and is not kept.
