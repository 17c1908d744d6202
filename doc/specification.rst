Flaxen-BVH specification
========================

Flaxen-BVH builds a 4-wide bounding volume hierarchy (BVH) for one cluster of
1 to 2,048 triangle boxes. The driver writes a 128-bit build descriptor on the
command port. The builder reads the cluster over the L2 fabric port, snaps
every box to a 12-bit grid, sorts the boxes by a 30-bit Morton key, builds a
binary radix tree bottom-up, collapses it into 64-byte 4-wide nodes and writes
them back to L2. It pulses ``cmd_done`` when the last node write has been
acknowledged.

The design is one top level, ``flaxen_bvh``, with four instances of one
hardened lane partition, ``bvh_lane`` (``u_lane0`` to ``u_lane3``), placed 2x2
around a north-south spine. The kit is ASAP7. The core clock ``clk`` runs at
1.0 GHz at the SS corner (0.63 V, 100 C). The register ring runs on its own
250 MHz clock ``ring_clk``.

Port and register tables are in the interface description. This document gives
the data formats, the build sequence, the units and their pipelines, the
clocking, reset, scan and clock gating, the floorplan and the power plan.

Data formats
------------

Byte order is little-endian throughout. Byte ``b`` of a 512-bit L2 line is
bits ``8b+7`` to ``8b`` of the line. L2 addresses are 34-bit line addresses
(64-byte lines). Line addresses wrap modulo 2^34.

Build descriptor
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 33:0
     - ``box_line``: line address of the cluster header; boxes follow from
       ``box_line + 1``
   * - 67:34
     - ``node_line``: line address of output node 0 (the root)
   * - 79:68
     - ``count``: number of boxes, 1 to 2,048
   * - 127:80
     - reserved, ignored

A descriptor whose count is 0 or above 2,048 is not built. The builder sets
``STATUS.desc_error``, writes nothing and pulses ``cmd_done`` four cycles after
accepting the descriptor. Such a descriptor changes none of ``BUILD_CYCLES``,
``CONFLICT_CYCLES``, ``NODE_COUNT`` and ``BUILD_COUNT``.

Cluster header and boxes
~~~~~~~~~~~~~~~~~~~~~~~~

The header line holds the grid origin ``ox, oy, oz`` (bytes 0 to 11) and the
grid scale ``sx, sy, sz`` in cells per unit (bytes 12 to 23), each an IEEE
FP32 value. The rest of the line is ignored. Box ``i`` occupies the 24 bytes at
byte offset ``24 i`` from the start of line ``box_line + 1``: minimum x, y, z,
then maximum x, y, z, each FP32. Eight boxes fill three lines, so boxes
``8m+2`` and ``8m+5`` straddle a line boundary. A box must have its minimum at
or below its maximum on every axis. Any other box gives an undefined result.

Grid snapping
~~~~~~~~~~~~~

Each coordinate ``v`` of a box, with origin ``o`` and scale ``s`` of its axis,
is snapped to a 12-bit cell number. The arithmetic is exact up to a final
rounding and is defined as follows.

1. An FP32 value with exponent field 0 is taken as zero. A value with exponent
   field 255 (infinity or NaN) is non-finite.
2. ``F(x, down)`` and ``F(x, up)`` convert the exact product ``x`` of two FP32
   values to a signed fixed-point number with 8 fraction bits, rounding toward
   minus infinity or plus infinity. A rounded result outside
   ``[-2^31, 2^31)`` is an overflow.
3. For each axis the lane forms ``u_lo = F(o*s, down)`` and
   ``u_hi = F(o*s, up)`` once per header.
4. A minimum coordinate gives ``g = F(v*s, down) - u_hi`` and a maximum
   coordinate gives ``g = F(v*s, up) - u_lo``. Both are lower and upper bounds
   of the exact ``(v - o) * s``.
5. The cell number is ``floor(g)`` clamped to 0 to 4,095, for minimum and
   maximum alike. A maximum is stored as the inclusive number of the cell that
   holds it, so the decoded box ``[min, max + 1)`` in cell units always
   contains the input box.

A box with any non-finite coordinate or any overflow, or any box of a cluster
whose header holds a non-finite value or overflows, is snapped to the whole
grid (0 to 4,095 on every axis), and the lane sets its sticky error. The driver
chooses ``s`` as 4,096 divided by the cluster's extent on that axis, rounded
toward zero, so no coordinate of the cluster lies beyond 4,096 cells. The
decoded box is the closed interval ``[min, max + 1]`` in cells, so a coordinate
at the far face, which lands on 4,096 and is clamped to cell 4,095, is still
contained. A rounded-up scale (for example the nearest FP32 value to 4,096 / 3)
can put the far face just above 4,096 cells and is outside this contract.
Subnormal values are taken as zero, which can move a box by less than
``2^-126 s`` cells and so can lose containment by that amount.

The grid box is 72 bits: ``xmin`` in bits 11:0, ``ymin`` 23:12, ``zmin``
35:24, ``xmax`` 47:36, ``ymax`` 59:48 and ``zmax`` 71:60.

Morton key
~~~~~~~~~~

The centroid cell on each axis is ``c = (min + max) >> 1`` (12 bits). The key
interleaves the top ten bits of the three centroids: for ``j`` from 0 to 9, key
bit ``3j+2`` is ``cx[j+2]``, bit ``3j+1`` is ``cy[j+2]`` and bit ``3j`` is
``cz[j+2]``.

Sort record
~~~~~~~~~~~

A sort record is 113 bits: key in bits 29:0, box index in 40:30 and grid box in
112:41. It is stored in bits 112:0 of a 128-bit sort SRAM word. Bits 127:113
are written as zero.

Sorted order and extended keys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sort is a least-significant-digit radix sort with a digit width ``W`` of 6
bits, so ``P = ceil(30 / W) = 5`` passes. Digit ``d`` is key bits
``W d + W - 1`` to ``W d``. Before the first pass, box ``i`` stands at the
initial position ``512 (i mod 4) + (i >> 2)``. Every pass is stable, so equal
keys end in the order of their initial positions.

After sorting, the record at sorted position ``p`` (0 to ``count - 1``) is held
by lane ``p >> 9``. The extended key at position ``p`` is the key followed by
the 11 bits of ``p``, so all extended keys differ. ``cpl(p)``, for ``p`` from 0
to ``count - 2``, is the common prefix length of the extended keys at ``p`` and
``p + 1``: ``clz30(key[p] ^ key[p+1])`` where the keys differ, else
``30 + clz11(p ^ (p + 1))``. It lies between 0 and 40 and is held in 6 bits.

Binary radix tree
~~~~~~~~~~~~~~~~~

A tree of ``count`` leaves has ``count - 1`` internal nodes. Internal node
``p`` splits between sorted positions ``p`` and ``p + 1``. A node covering the
range ``[a, b]`` (a leaf covers ``[i, i]``) chooses its parent as follows.

* If ``a = 0`` and ``b = count - 1``, it is the root.
* Else if ``a = 0``, or ``b < count - 1`` and ``cpl(b) > cpl(a - 1)``, its
  parent is internal node ``b`` and it is that node's left child.
* Else its parent is internal node ``a - 1`` and it is that node's right child.

Because extended keys are distinct, ``cpl(b)`` and ``cpl(a - 1)`` are never
equal for a node with both neighbours, so the rule has no tie. A node carries
the two prefix lengths at its ends, so no prefix is looked up twice. A
one-box cluster has leaf 0 as its root and no internal node.

Node record
~~~~~~~~~~~

Internal node ``p`` is held by lane ``p >> 9`` in word ``p & 511`` of its node
store: node SRAM ``p & 1``, address ``(p & 511) >> 1``. A word holds one of two
100-bit records, and bits 127:100 are written as zero.

.. list-table::
   :header-rows: 1

   * - bits
     - first-arrival record
     - node record
   * - 71:0
     - grid box of the first child to arrive
     - grid box of the node
   * - 83:72
     - 82:72 child index (leaf position or internal node index)
     - left child reference: bit 83 leaf flag, 82:72 index
   * - 95:84
     - 93:83 far end of the child's range
     - right child reference: bit 95 leaf flag, 94:84 index
   * - 99:96
     - 99:94 prefix length at the far end
     - size class: the bit length of ``b - a`` (1 to 11)

The near end of the first arrival's range is the parent's split, so its side
and leaf flag follow from the far end: a left child covers ``[far, p]`` and is
a leaf when ``far = p``, a right child covers ``[p + 1, far]`` and is a leaf
when ``far = p + 1``.

Output node
~~~~~~~~~~~

An output node is one 512-bit line.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 35:0
     - origin: the parent's grid minimum, x in 11:0, y in 23:12, z in 35:24
   * - 47:36
     - scale exponent ``e`` per axis, 4 bits each (x in 39:36)
   * - 50:48
     - child count, 1 to 4
   * - 63:51
     - zero
   * - 143:64
     - child 0; children 1 to 3 follow at 80-bit steps; unused slots zero
   * - 511:384
     - zero

A child slot holds ``qmin`` x, y, z in bits 7:0, 15:8 and 23:16, ``qmax`` x,
y, z in 31:24, 39:32 and 47:40, and its reference in 79:48. Reference bit 79 is
set for a primitive, whose index in 78:48 is the box index. Otherwise 78:48 is
the output node index of the child, whose line is ``node_line + index``.

The exponent of an axis is the smallest ``e`` for which
``(pmax - pmin) >> e`` is at most 255, where ``pmin`` and ``pmax`` are the
parent's grid bounds. A child's ``qmin = (cmin - pmin) >> e`` and
``qmax = (cmax - pmin) >> e``. The decoded child is
``[pmin + (qmin << e), pmin + ((qmax + 1) << e))`` in cells, which contains the
child's grid box. No divider is needed.

Collapse
~~~~~~~~

The packer turns binary node ``p`` into one output node. It starts from the
children ``[left(p), right(p)]`` in that order. While fewer than four children
are held and one of them is internal, it replaces the internal child of the
largest size class (the first in slot order on a tie) with its left and right
children, in place. The internal children that remain are given output node
indices and later collapsed in turn. Root is output node 0. A one-box cluster
gives one node whose parent box is leaf 0's grid box and whose only child is
leaf 0.

The order of the other output nodes in memory is free. Every output node lies
in ``[node_line, node_line + N)``, where ``N`` is the number of output nodes
(``NODE_COUNT`` register), and the testbench decodes the tree from the root.

Build sequence
--------------

The control unit in the spine sequences the phases below. Each phase starts
with a one-cycle ``ctl_start`` to all lanes with ``ctl_phase`` set, and a phase
starts only when the crossbar and every lane pipeline are empty
(``ctl_idle`` from every lane).

.. list-table::
   :header-rows: 1

   * - phase
     - ``ctl_phase``
     - work
   * - idle
     - 0
     - ``cmd_ready`` high in every second cycle once outstanding L2 traffic
       has drained
   * - load
     - 1
     - read the header, then the box lines; snap, key and store every box;
       count the digit-0 histogram
   * - histogram
     - 2
     - prefix scan of the digit counts of the coming pass
   * - scatter
     - 3
     - pass ``ctl_pass``: every record read, sent through the crossbar and
       written at its new position; the next digit's histogram counted on
       write
   * - refit
     - 4
     - leaves and internal nodes climb to the root
   * - pack
     - 5
     - collapse, quantize and write the output nodes

Histogram and scatter alternate for passes 0 to ``P - 1``. A one-box cluster
skips refit.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - cycles for 2,048 boxes, no back-pressure, no conflicts
   * - load
     - about 920: header latency, first box line latency, then 768 lines at
       64 lines per 66 cycles under the limit of 64 outstanding reads
   * - 5 x (histogram + scatter)
     - about 5 x (70 + 520) = 2,950
   * - refit
     - about 1,150
   * - pack
     - about 1,450
   * - total
     - about 6,470, against the target of 6,500

The build is cycle-exact. With the testbench's L2 model and seeds, the third
of three back-to-back 2,048-box builds (``random_2048_c``) takes exactly
6,934 build cycles with 465 conflict cycles, and a 2,048-box build of equal
keys (``equal_2048``) takes exactly 6,441 cycles from the cycle that accepts
its descriptor to the cycle of ``cmd_done``. These are the reference cycle
figures: an RTL change after
the freeze that is meant to keep the cycle behaviour keeps them, and any
other value is a failure. The workload's build cycles less its conflict
cycles must not exceed 6,500.

``BUILD_CYCLES`` counts from the cycle after ``cmd_valid && cmd_ready`` to the
cycle of ``cmd_done``. ``CONFLICT_CYCLES`` sums, over the scatter passes, the
cycles by which each pass's read span exceeded the largest lane record count of
that pass. The read span of a pass runs from the first cycle in which a lane may
read to the cycle of the last read in any lane. A pass in which no lane ever
waits for a credit adds zero.

Lane partition
--------------

A lane contains the Morton unit, the sort bank and the refit unit, with four
sort SRAMs and two node SRAMs (all ``fakeram_256x128``). All lane ports are
registered inside the lane, and the spine registers its side.

Lane ports in each phase
~~~~~~~~~~~~~~~~~~~~~~~~

The inbound port carries two channels, ``xi_valid[c]`` with 124 bits of
``xi_data`` each (channel ``c`` in bits ``124c+123`` to ``124c``). The outbound
port ``xo_`` has the same shape. Every payload that passes the crossbar carries
an 11-bit destination in bits 123:113 and a 113-bit body in bits 112:0. The
crossbar sends it to lane ``dest >> 9`` on inbound channel ``dest & 1``.

.. list-table::
   :header-rows: 1

   * - phase
     - ``xi_`` (spine to lane)
     - ``xo_`` (lane to spine)
   * - load
     - ``xi_valid[0]`` with a 248-bit box word across both channels: box FP32
       values in 191:0, box index in 202:192, header flag in 203 (a header
       holds the origin in 95:0 and the scale in 191:96)
     - unused
   * - scatter
     - records for this lane: channel ``c`` writes sort SRAM ``c`` of the
       write pair at address ``(dest & 511) >> 1``
     - channel 0: one record a cycle with its destination position
   * - refit
     - arrivals for this lane's nodes, channel ``c`` for node SRAM ``c``; in
       the ``ctl_start`` cycle, channel 0 carries the boundary keys instead
     - up to two arrivals a cycle for other lanes' nodes
   * - pack
     - channel 0: node read (index in 10:0, tag in 18:11); channel 1: leaf
       read (sorted position in 10:0, tag in 18:11)
     - channel 0: node record in 99:0, tag in 107:100; channel 1: grid box in
       71:0, box index in 82:72, tag in 90:83

A pack response appears on the lane's ``xo_`` pins exactly three cycles after
its request was on the ``xi_`` pins. A lane serves one node read and one leaf
read every cycle.

The refit arrival body holds the child's grid box in 71:0, the child index in
82:72, the far end of its range in 93:83, the prefix length at the far end in
99:94 and its side in bit 100 (0 for a left child, whose range ends at the
parent's split). Bits 112:101 are zero. The boundary word holds the key at
sorted position ``512 l - 1`` in bits 29:0 with a valid flag in bit 30, and the
key at position ``512 l + 512`` in bits 60:31 with a valid flag in bit 61.

Morton unit
~~~~~~~~~~~

The Morton unit takes one box word a cycle. A header word loads the origin and
scale and computes ``u_lo`` and ``u_hi`` for the three axes. For each box, six
snapping datapaths (a 24 x 24 mantissa product, exponent alignment into the
40-bit fixed-point range, the subtraction and the clamp) and the key interleave
run in a pipeline of a few cycles. The record for box ``i`` is written to sort
SRAM ``(i >> 2) & 1`` of pair 0 at address ``i >> 3``, so boxes may arrive in
any order. The digit-0 histogram is counted as records are written.

Sort bank
~~~~~~~~~

Sort SRAMs 0 and 1 form pair 0 and SRAMs 2 and 3 form pair 1. Load writes pair
0. Pass ``d`` reads pair ``d mod 2`` and writes the other. Local position ``q``
lies in SRAM ``q & 1`` of a pair at address ``q >> 1``. After ``P`` passes the
sorted records lie in pair ``P mod 2`` (pair 1 for five passes), which serves
leaf reads during refit and pack.

Each lane learns its number ``l`` from its static ``ctl_lane`` input. In pass
0, lane ``l`` holds ``(count + 3 - l) >> 2`` records. In later passes it
holds ``min(512, max(0, count - 512 l))``. It reads them in local order, one a
cycle while it has a credit.

The scatter pipeline follows the read by clock edge:

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - action
   * - 0
     - source lane
     - SRAM samples the read address; one credit is spent
   * - 1
     - source lane
     - read data registered
   * - 2
     - source lane
     - digit counter read and incremented, with a bypass for the same digit in
       consecutive records; record and position into the ``xo_`` register
   * - 3
     - spine
     - record written into the source lane's queue
   * - 4
     - spine
     - round-robin grant for each destination port; record into the ``xi_``
       output register; credit returned on ``ctl_credit``
   * - 5
     - destination lane
     - ``xi_`` input register
   * - 6
     - destination lane
     - SRAM write; next digit counted

Each lane starts a pass with six credits, equal to its queue depth. The credit
loop from a read to the returned credit being usable is five cycles, so a lane
that is never refused a grant reads every cycle.

The histogram phase reads the 64 digit counts of every lane in lockstep, one a
cycle on ``hist_``. The prefix scan returns on ``offs_`` the first global
position of each digit for that lane, in the same order:
``offs[l][v] = sum over v' < v of total[v'] + sum over l' < l of count[l'][v]``.
The lane loads them into its 64 digit counters.

Refit unit
~~~~~~~~~~

At the start of refit, each lane clears its 512 sibling flags and takes the
boundary keys. It then reads its leaves in sorted order from the final pair,
one a cycle, computes ``cpl`` at both ends of each leaf from the neighbouring
keys and forms the leaf's arrival at its parent. An arrival for a parent in
another lane leaves on ``xo_``; the crossbar carries it as in a scatter pass.

The node store is split by parent parity into two slots, one for each node
SRAM. Each slot performs one arrival a cycle. Inbound channel ``c`` always has
the slot for SRAM ``c``, because the lane cannot refuse an inbound arrival.
Local leaves and local climbs take a slot when it is free, and the leaf reader
stops while the local queues are nearly full.

An arrival tests and sets the parent's sibling flag in one cycle. The first
arrival writes its first-arrival record. The second reads it, merges the two
children into the node record, writes that, and climbs: the merged node has
range ``[a, b]``, the two end prefix lengths and the union box, and chooses its
own parent by the rule above, unless it is the root, which the lane reports on
``ctl_root_valid`` and ``ctl_root_index``.

Each slot is a pipeline of four stages: test (flag test-and-set and the
forwarding table compare), access (the SRAM port driven from registers), merge
(partner record from the SRAM or the table, union box) and node (size class,
leaf flags, parent rule). A climb takes five cycles a tree level. The first
arrival's record is written in the cycle after its test. Sibling leaves usually
arrive one cycle apart, so each slot keeps the first-arrival records of the
last three cycles in a table keyed by parent, and a second arrival that finds
its parent there skips the SRAM read, which leaves the port free for
node-record writes. Node-record writes wait in a queue in each slot, since
nothing reads a node record during refit. Each slot keeps one entry of its
write and climb queues free for an inbound arrival, and two full climb queues
whose heads cross into each other's slot swap them in one cycle. An arrival whose
parent matches an arrival of the same cycle in the other slot cannot occur,
because both children of a parent go to the same slot. Two arrivals at one
parent in one slot are one cycle or more apart and resolved by the flag and the
table.

At most 41 internal nodes straddle a lane boundary (the depth of a radix tree on
41-bit extended keys), so at most 123 arrivals a build enter a lane from
others.

Spine
-----

The spine holds the fabric interface, the box distributor, the prefix scan,
the scatter crossbar, the packer, the control and register file, the register
ring node and the reset synchronisers.

Fabric interface
~~~~~~~~~~~~~~~~

Every ``l2_`` pin has a register next to it and no logic in between, with one
exception: ``l2_req_ready`` drives the clock-gate enable of the request
registers directly (enable ``!l2_req_valid || l2_req_ready``), because the
request registers must hold or advance at the edge on which ready is sampled.

A read's tag is the line's offset from the header line (0 to 768), and at most
64 reads are outstanding. Responses may return in any order.
Writes carry the output node index in the tag field's place of the request and
are acknowledged by ``l2_rsp_write`` responses, which may also come in any
order and interleave with read data.

Outstanding reads and writes are counted in registers that are cleared only
when both resets are asserted together. After a core reset alone, the builder
keeps ``l2_rsp_ready`` high and discards every response until both counts are
zero, and ``cmd_ready`` stays low until then. So a response or write
acknowledgement of an aborted build is never taken into the next one. Writes
issued before a core reset may still land in L2 after it.

Box distributor
~~~~~~~~~~~~~~~

The distributor splits each 512-bit line into boxes and sends box ``i`` to lane
``i mod 4``, at most one box a lane a cycle. Whole boxes of a line go out at
once. A box that straddles a line boundary is joined in a fragment store in
the two output buffer SRAMs, which the packer uses only later. Boundary ``j``
lies between box lines ``j`` and ``j + 1`` (counted from 0). Boundary ``3m``
uses SRAM 0 and boundary ``3m + 1`` uses SRAM 1, both at address ``m``, and
boundaries ``3m + 2`` carry no straddling box, so one line touches each SRAM at
most once. Every fragment access is a write, and the old word that the write
returns is the other part when that part arrived first. A flag per boundary
tells which part came first, so two partner lines in consecutive cycles need no
forwarding. All boxes of a line leave together two cycles after the line, so
the distributor takes a line every cycle and ``l2_rsp_ready`` is low only while
the core is in reset. The header is read alone first, and box reads start once
it has arrived.

Scatter crossbar
~~~~~~~~~~~~~~~~

Each source lane has a queue of six entries with two write ports. Each of the
eight destination ports (four lanes, two channels) grants one entry a cycle in
round-robin order over the sources, and a source gives out at most two entries a
cycle. Positions are computed at the source, so records may be granted out of
order within a queue. Credits and queue pointers are set at the start of every
pass. In the last pass, the crossbar takes the keys at sorted positions
``512 l - 1`` and ``512 l`` as they pass, for the boundary words of refit.

Packer
~~~~~~

The packer pops a binary node from the pending-node stack, reads its record and
those of the children that it expands, reads the leaf records of leaf
children, quantizes, assembles the 64-byte node and hands it to the fabric
interface. Several nodes are in flight at once and reads go to all four lanes
together, one node read and one leaf read a lane a cycle. The top stack entries
are held in registers and the ``fakeram7_64x28`` holds the rest. A stack entry
is a binary node index (11 bits), its output node index (11 bits) and its size
class (4 bits). Assembled nodes go straight to the L2 write register when the
port is ready; the two output buffers hold nodes only while the fabric holds
ready low.

The packer keeps 16 node contexts, four for each lane, and one work list per
lane. Each lane group takes its finished contexts into a collect register of
its own, and the central assembler takes one collect register a cycle, so a
finished node crosses from its group to the assembler through a register.
Children of size class 1 and 2 stay with the context that produced them;
larger children go on their lane's list, whose top 16 entries are registers and
whose rest spills to the 64x28 SRAM. A pop is allowed only while the entries
held plus the worst-case pushes of the nodes in flight stay within the SRAM, so
the stack never exceeds its capacity. The packer's own description gives the
algorithm as built, the read pattern, the cycle count and the depth bound.

Clocks, resets, scan and clock gating
-------------------------------------

``clk`` drives the lanes and all of the spine except the ring node, which runs
on ``ring_clk``. Register accesses cross by a four-phase request and
acknowledge handshake through two-flop synchronisers; address and data are held
stable and qualified by the synchronised request, and read data by the
synchronised acknowledge.

``rst_n`` and ``ring_rst_n`` are asynchronous at their pins. Each is
synchronised once into its own domain, and each is also seen in the other
domain through a synchroniser of its own: the ring node watches the core reset,
and the fabric interface needs the ring reset to recognise a power-on reset.
The synchronised core reset reaches the spine and every lane through two
register stages, one of them inside the lane, so every partition enters and
leaves reset on the same edge. All resets are synchronous. A reset pin must be
held asserted for at least 8 cycles of its clock.

Both pins asserted at once for at least 4 cycles of ``clk`` are a power-on
reset, which clears the outstanding L2 counts. The integration must assert both
together only while the L2 fabric holds no request or response of the builder,
because a response that is still in flight after the counts are cleared would
be taken into the next build. Resets act alone when their pins do not overlap
and, where ``rst_n`` is released first, ``ring_rst_n`` is asserted at least 2
cycles of ``clk`` after it. Any other overlap may be taken either way, so the
rule on the L2 fabric applies to it.

A core reset alone aborts a build. ``cmd_ready``, ``l2_req_valid`` and
``l2_rsp_ready`` are low while the core is in reset. Edges below are rising
edges of the port's clock, counted from the first edge at which the reset pin
is sampled asserted (edge 1) or released.

.. list-table::
   :header-rows: 1

   * - port
     - idle after assertion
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

The synchroniser takes edges 1 and 2, the spine's two reset stages edges 3 and
4, and the port registers take the reset at edge 5. The testbench holds these
ports to low from the eighth cycle of a reset and ``l2_rsp_ready`` to high from
the eighth cycle after release. After a core reset, a register access over the
ring is refused until the ring node has seen the core leave reset. A frame whose
command byte is sampled eight ring cycles or more after ``rst_n`` is released
is not refused. A ring reset alone leaves
a running build untouched; the ring port takes no byte while ``ring_rst_n`` is
asserted. The ring node sees a core reset through its own synchroniser and
answers every access with an error until the core has left reset. An access
that the core has not completed when a core reset starts is refused. One that
it has completed may be answered done, a read with the value it read before the
reset. After either reset, the core takes a new request
only after it has seen the request low.

All flip-flops are scan flip-flops without asynchronous reset. Each lane has
four scan chains and the top 21 (16 through the lanes, four of its own core
flip-flops and one in the ring domain). Scan ports stand in the RTL with
outputs tied low, and the flow stitches the chains. In ``shift`` every clock
runs at 100 MHz and ``scan_en`` is 1; in ``func`` ``scan_en`` is 0.

Clock gates are instances of one wrapper around the kit's ICG cell, with its
test enable driven by ``scan_en``. Every unit has a coarse gate that is off
outside its phases, and wide enable-loaded registers have their own gates.
Every gate but the ring node's read-data gate is held open while the
synchronised reset of its domain is asserted. The read data has no reset and
keeps its value through a core reset.
SRAMs, clock gates and synchronisers each sit behind one wrapper module.

Every gate takes the root clock of its domain, so no register or SRAM is
behind two gates in series. A unit that is gated by phase receives the root
clock and its phase flag, and each of its gates ANDs the flag into its own
enable. An ICG latches its enable while its clock is low, and while an upstream
gate is closed the downstream latch follows its enable, so one gate on the AND
of two enables gives the same clock as the two gates in series. The coarse gate
is repeated for each group of a unit's plain registers, every copy on the same
enable, so that each copy sits beside the registers it drives. The packer's
coarse enable (the packer enable below) is ``pack_phase`` and the packer's own
``running || start || done``.

A gate takes its clock one subtree ahead of its registers, so its enable must
settle that much earlier, plus the gate's setup time. Two wide registers have
enables that are formed too late for that, and they are loaded through a hold
multiplexer behind a gate with an earlier enable. Each context's parent box
(``parent_box``) loads under the context's ``u_unit_gate`` when
``origin_write`` is set, since that enable comes from the same cycle's
response decode and the packer's resume choice. The request data
(``l2_req_data``) loads a write candidate behind gates on
``!l2_req_valid || l2_req_ready`` alone, one for each 64-bit slice, since the
candidate's valid and write come from its selection logic. Both loads are
also taken while the reset is asserted, as the gates are open then.

.. list-table::
   :header-rows: 1

   * - gate (``clk`` domain unless noted)
     - copies
     - enable
     - registers behind each
   * - ``u_prefix_gate``
     - 1
     - ``hist_phase``
     - 18
   * - ``u_distributor.u_unit_gate``
     - 1
     - ``load_phase``
     - 34
   * - ``u_distributor.u_line_gate``, ``u_flag_gate``
     - 1 each
     - ``load_phase`` and a line valid, ``load_phase`` and ``out_valid``
     - 512
   * - ``u_crossbar.u_unit_gate`` (ports, boundary keys)
     - 1
     - ``queue_phase`` or ``pack_phase``
     - 212
   * - ``u_crossbar.g_source[s].u_queue.u_unit_gate``
     - 4
     - ``queue_phase`` or ``pack_phase``
     - 20
   * - ``u_crossbar.g_source[s].u_queue.g_bank[b].g_slot[k].u_gate``
     - 24
     - as above, and the entry's load
     - 124
   * - ``u_packer.u_pack_gate`` (control, pack accounting, stack SRAM)
     - 1
     - packer enable
     - 286
   * - ``u_packer.g_list[l].u_list_gate``
     - 4
     - packer enable
     - 563
   * - ``u_packer.g_context[c].g_present.u_context.u_unit_gate``
     - 16
     - packer enable
     - 246
   * - ``u_context.g_slot[s].u_gate``
     - 64
     - packer enable and ``data_write[s]``
     - 100
   * - ``u_packer.g_collect[g].u_collect.u_unit_gate``
     - 4
     - packer enable
     - 3
   * - ``u_collect.u_gate``
     - 4
     - packer enable and a take
     - 427
   * - ``u_packer.u_assembler.u_unit_gate``
     - 1
     - packer enable
     - 3
   * - ``u_packer.u_assembler.u_stage_gate``
     - 1
     - packer enable and ``advance``
     - 441
   * - ``u_packer.u_output.u_unit_gate``
     - 1
     - packer enable
     - 534
   * - ``u_packer.u_output.u_input_gate``
     - 1
     - packer enable and ``input_load``
     - 299
   * - ``u_packer.u_writeback_gate``
     - 1
     - packer enable and ``fire``
     - 73
   * - ``u_fabric.u_prefetch_data_gate``
     - 1
     - a write taken
     - 373
   * - ``u_fabric.u_request_gate``
     - 1
     - ``!l2_req_valid || l2_req_ready``
     - 47
   * - ``u_fabric.g_data_slice[i].u_gate``
     - 8
     - ``!l2_req_valid || l2_req_ready``
     - 64 (53 in slice 0)
   * - ``u_fabric.u_response_data_gate``
     - 1
     - a read outstanding or issued
     - 512
   * - ``u_control.u_desc_gate``
     - 1
     - ``cmd_ready``
     - 80
   * - ``g_port[l].u_port.u_gate``
     - 4
     - a build running
     - 269
   * - ``u_ring_node.u_core.u_access_gate``, ``u_response_gate``
     - 1 each
     - a register access accepted, the response captured
     - 40, 32
   * - ``u_ring_node.u_port.u_answer_gate`` (``ring_clk``)
     - 1
     - an answer loaded or sent
     - 40

The counts are flip-flops of the top's synthesised netlist. The other 568
flip-flops of the ``clk`` domain and 87 of ``ring_clk`` are ungated. Slices 6
and 7 of the request data hold bits 511:384, which are zero in every output
node, so synthesis removes their flip-flops and their two gates. The
output buffers take the root clock, and the stack SRAM takes the clock of
``u_pack_gate``.

Size
----

The requirements estimate 27,000 cells a lane and 16,000 of the top's own,
124,000 in all. Synthesis at full size gives 62,250 cells a lane and 150,855 of
the top's own (commit ``4a105a4``), about 400,000 in all, and this is the
planned size from now on. The first synthesis, before the packer's fixes, gave 266,500
for the top. In the lane, the six exact snapping datapaths take about half the
cells. In the spine, the packer's 16 node contexts, which the pack budget of
about 1,450 cycles needs, take about 70%. The digit width stays at 6 bits: 5
bits comes nearer the estimate but adds a sixth pass of about 590 cycles, over
the cycle target. The counts and the comparison are in the runs record of the
first synthesis.

Floorplan and power
-------------------

The floorplan, power grid and pin plan of both levels are derived in the
floorplan description. In short: the lane is 158.06 x 201.96 um (aspect ratio
1.28, 53% starting utilisation), with its six SRAMs upright in three facing
pairs along the north edge and its 572 pins on the east edge; the top places
the four lanes 2x2 as north-west R0, north-east MY, south-west MX and
south-east R180 around a 119 um spine (434.86 x 413.91 um die), with a 10 um
channel between the north and south lanes. The static IR-drop limit of 2.5% per rail is shared as 0.5%
inside a lane and 2.0% at the top, because the drops of the two levels add.
Lane port budgets give the top 60% of the period on each boundary path and the
lane 40% (600 ps each side), one set for all four placements.

RTL freeze
----------

The RTL is frozen at commit ``4a105a4``: the lane RTL unchanged since commit
``f24d3ed``, and the top RTL with the pipelined packer. From here on an RTL
change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``9b77ab7``
     - packer: the fallback's flags ``nothing_growing`` and
       ``single_growing`` registered; the next values of ``load`` and
       ``growing_flight`` formed ahead of the growing pop, which only
       selects; each lane-list entry's write formed for both pop cases.
       Cycle behaviour unchanged (all twelve bench runs print the same lines;
       the list is proven equivalent to the one before).
     - run 16 placed the top at -307.2 ps slow-corner WNS, its worst paths
       from ``growing_flight`` through the pop decision into the lists, the
       load counter and the contexts (runs record of the top's placement)
   * - ``f575a14``
     - packer lane list: the top entry registered (``top_entry``), its next
       value formed for the keep and pop cases beside each entry's write, in
       place of a read multiplexer on ``top``. Cycle behaviour unchanged (all
       twelve bench runs print the same lines); a k-induction proof shows the
       register equals the entry at ``top`` whenever the list is not empty.
     - placement run 19 on commit ``9b77ab7``: the worst pre-repair paths ran
       from ``top`` through the 64-entry read multiplexer (about 300 ps) into
       the growing pop and the load counter
   * - ``e23b642``
     - packer: two declarations moved ahead of their first use; no logic
       change
     - Icarus Verilog refused the order from ``9b77ab7``, so the four-state
       reset check did not compile
   * - ``fbb30ed``
     - packer: the pack accounting moved into ``bvh_packer_load``. The stack
       limit's room flags are registers, formed each cycle for every step the
       cycle can take and selected by the pop or continuation that happens;
       the load is held as the value after release plus the last cycle's
       step; the growing counts in flight and the fallback's flags are formed
       for each outcome the same way. Cycle behaviour unchanged (all twelve
       bench runs print the same lines); a k-induction proof
       (``tests/rtl_change/load_room``) shows it equal to the accounting
       before it.
     - placement run 22 on commit ``f575a14``: the worst path was a loop from
       ``load`` through the room comparators, the resume choice over sixteen
       contexts and ``resume_reserve`` back to ``load`` (about 30 cells,
       1,180 ps)
   * - ``9e7300e``
     - control: the four phase flags that open the units' coarse clock gates
       (load, hist, queue, pack) are registers of their own, set with the
       phase, in place of decodes of the phase register at the top. Cycle
       behaviour unchanged (the bench prints the same figures, 6,934 / 465 /
       6,441); a k-induction proof (``tests/rtl_change/phase_flags``) shows
       them equal to the decode in every cycle.
     - clock tree run 29 (a scratch tree on placement run 25): a coarse gate
       takes its clock some 450 ps ahead of the registers, and
       ``u_packer_gate``'s enable, decoded from the phase across the spine,
       missed by 354 ps; placement run 25 read the same decode on the
       packer's response valids at -87.8 ps
   * - ``1473a94``
     - the top's assertions (control, fabric interface, packer, lane list and
       pack accounting) are checked only once the unit's reset has been
       asserted, through a register ``reset_seen`` that starts at 0 in
       simulation and has no load in the netlist. No logic change; the
       top's synthesis gives 148,409 cells in place of 149,014, with the
       same 23,516 registers by name.
     - the lane's sign-off (run 44) simulates the lane's netlists under the
       top's RTL from random and all-ones starts, where the reset
       synchroniser's output can be high before the reset has reached it,
       and ``nothing_growing_is_sum`` failed in the first cycle from all
       ones and from two of the three random starts
   * - ``eb15ecb``
     - the top's clock gates: every gate takes the root clock, so no register
       is behind two gates in series. The distributor, crossbar and packer
       take the root clock and their phase flag, and each of their gates ANDs
       the flag (in the packer with ``running || start || done``) into its
       enable. The coarse gate is repeated for each packer context and lane
       list, the collect and assembler control, the output, the packer's
       control, each crossbar source queue and the crossbar ports. The top's
       ``u_distributor_gate``, ``u_crossbar_gate`` and ``u_packer_gate`` are
       gone, the new gates are ``u_unit_gate`` in each unit and
       ``u_list_gate``, and register names are unchanged. Cycle behaviour
       unchanged (all twelve bench runs print the same lines); a sequential
       equivalence proof (``tests/rtl_change/clock_gates``) shows every
       register and output of the three units, and every gated clock they
       share, equal to those of commit ``1473a94``. The top's synthesis gives 149,665 cells in place
       of 148,409 and 159 clock gates in place of 130, with the same 23,516
       registers.
     - clock tree run 46 at the slow corner: ``u_packer.u_pack_gate`` sat
       behind ``u_packer_gate`` and drove 5,872 registers and 87 further
       gates. It took its clock at 705 ps and its registers theirs at
       1,234 ps on average, so every register behind it was some 1,200 ps
       from the clock port and the tree builder padded the other branches to
       match. Its enable missed by 574.5 ps and ``u_packer_gate``'s by
       195 ps, and the coarse gates with large subtrees missed by their
       subtree's depth (``u_stage_gate`` by 303 ps, the collect gates by up
       to 258 ps)
   * - ``10b7434``
     - the two late gate enables of the top taken off their gates. Each
       context's parent box loads under the context's ``u_unit_gate`` when
       ``origin_write`` is set, in place of ``u_parent_gate``. The request
       data loads a write candidate behind eight gates on
       ``!l2_req_valid || l2_req_ready``, one for each 64-bit slice
       (``g_data_slice[i].u_gate``), in place of ``u_request_data_gate``.
       Both loads are also taken in reset, as the gates were, and register
       names are unchanged. Cycle behaviour unchanged (all twelve bench runs
       print the same lines); a sequential equivalence proof
       (``tests/rtl_change/gate_enables``) shows every register and output
       of the context and the fabric interface, and every gated clock they
       share, equal to those before, with ``scan_en`` low. The top's synthesis
       gives 151,585 cells in place of 149,665 and 148 clock gates in place
       of 159, with the same 23,516 registers by name, 1,525 of them now
       with a load enable.
     - clock tree run 51 at the slow corner (a scratch tree on the new
       gating before it was committed): the contexts' parent gates missed
       by 156.0 ps on average and 252.6 ps at worst, their enable
       ``origin_write`` coming from the same cycle's response decode and
       resume choice, and the fabric's request gates by 209.4 ps
   * - ``e7be137``
     - ring port: after the last answer byte is launched the frame state
       machine waits three ring cycles in a state of its own (``DRAIN``)
       before it takes a command byte again, so that bytes sampled up to the
       ring cycle of the last answer byte are dropped. Input bytes reach the
       state machine two edges after the pin and the answer leaves one edge
       after it. The first frame after the answer is still taken.
     - a byte sent in the last two cycles of an answer or in the cycle of
       its last byte was taken as a command byte, and the node stayed out of
       step with the host until a ring reset. ``ring_reset`` now sends such
       bytes and fails on the RTL before this change (no answer to the read
       that follows)
   * - ``e7be137``
     - ring node core: the read data (``response_data``) loads only in
       ``CAPTURE`` outside a core reset, in place of a gate held open by the
       reset, so it holds the value read through a core reset. The top's
       synthesis gives 152,263 cells and 23,517 registers, against 151,585
       and 23,516 before.
     - a read whose acknowledge the ring side had taken before a core reset
       was answered done with 0, because the reset reloaded the read data
       with the register file's cleared output. ``core_reset`` now meets
       reads of ``ID`` and ``STATUS`` with a core reset 0 to 40 ``clk``
       cycles after the command byte and fails on the RTL before this
       change (done with 0x00000000 for ``ID``)
   * - ``251e023``
     - the assertions of the lane's refit units and of the top (control,
       fabric interface, packer, lane list and pack accounting) open once
       their unit's reset input has been low for 8 clock edges in a row
       (``bvh_reset_watch``, which starts at 0 in simulation and has no load
       in the netlist), in place of whenever the reset input is high (lane)
       or after a single cycle of reset (top). No logic change. The lane's
       synthesis gives 63,323 cells against 62,256 and the top's 152,593
       against 152,263, with the same 9,256 and 23,517 registers.
     - the top's sign-off on run 64 (gatesim) stopped every run of the
       synthesised netlist from its third random start on ``never_third``:
       the four registers that bring the core reset to a lane hold random
       values for up to four cycles. ``make random-start`` fails 12 of its
       60 runs on the RTL before this change
