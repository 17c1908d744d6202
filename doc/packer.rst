Packer
======

The packer turns the binary radix tree held in the lanes' node stores into
output nodes and hands them to the fabric interface. It is built from four lane
groups, each with four node contexts and a collect register, a two-stage
assembler, one work list for each lane, the ``fakeram7_64x28`` pending-node
stack and an output stage with an input register, the write register and the
two output buffers. A context collapses one binary node at a time. Each group
takes its finished contexts into its own collect register, and the assembler
takes one collect register a cycle.

The wide transfers between a lane group and the central stages (the finished
node, the output index of a continued child and the bundle of small children)
pass through a register at the boundary, and a lane's work list feeds only the
contexts of its own group. The contexts and their arbitration can therefore be
placed in the part of the spine that faces their lane. The grant of a growing
continuation (see Work lists) is the one narrow decision that reaches from the
central stages into a group's take within a cycle.

Node processing
---------------

A context starts from a popped entry (binary node ``p``, output index and size
class) and reads the node record of ``p`` (the parent read). The record gives
the parent box and the two child references, which become the first two child
slots. Every child slot is then read, internal children with a node read and
leaves with a leaf read. The expansion of the collapse is decided in the cycle
in which the last read of a round returns, from the arriving record and the
stored slots, so the reads of the next round leave one cycle after the
response. A context has four child slots. The first expansion reuses the slot
of the expanded child for its left child and takes slot 2 for its right
child, and the second expansion does the same with slot 3. A two-bit order
field per position keeps the slot order of the specification.

Every slot holds the child's grid box, its size class, its references and an
index, which is the node index for an internal child and the box index once a
leaf read has returned. The context keeps the parent's whole grid box and
forms the three exponents from it, so the assembler needs no subtractor for
``pmax - pmin`` and the response path ends at the box register.

A pop is decided in one cycle and written to the start registers of the
chosen context's group, and the context starts from them in the next cycle. A
context with a start pending is not free, so it is never chosen twice.

Two cases skip reads.

* A node of size class 1 covers two leaves, ``p`` and ``p + 1``. Its context
  issues the parent read and both leaf reads at once instead of waiting for
  the parent's references.
* When its group takes a finished context, the context continues with one of
  its own children if that child may be popped (see Work lists). The child's box
  and references are already in its slot, so the parent read is skipped. A
  small child is preferred, and otherwise the growing child of the smallest
  size class, which is the one that would be popped next.

A one-box cluster starts one context with a single leaf slot for sorted
position 0, whose box is also taken as the parent box.

Reads and responses
-------------------

A context presents at most one read a cycle, so at most one response reaches
it in a cycle and every slot register has a single data source. The tag of a
read carries the context and the slot.

.. list-table::
   :header-rows: 1

   * - tag bits
     - content
   * - 7:6
     - lane group of the context
   * - 5:4
     - context within the group
   * - 3
     - zero
   * - 2:0
     - slot 0 to 3, or 4 for the parent read

Each lane channel grants one read a cycle. A lane first grants the contexts of
its own group in round-robin order. A lane without such a request grants one
read of the foreign group that a rotating offset assigns to it: lane ``l``
serves group ``(l + k) mod 4``, where ``k`` steps through 1, 2 and 3 from
cycle to cycle. The grant is made only if that group has no request of the
same kind to its own lane. For a given ``k`` the lanes map to distinct groups,
so each group receives at most one response of each kind a cycle without a
search across lanes. A foreign read waits at most two cycles for its offset.
Each group therefore has one node response bus and one leaf response bus,
selected by tag bits 7:6 from the eight response channels.
Reads to another lane occur only for the few nodes whose children lie on both
sides of a lane boundary, for small children kept by a context of another
lane, and in the fallback described under Stack depth.

Assembly and output
-------------------

A lane group takes one context with all its children read, in round-robin
order, whenever its collect register is empty. The take copies the context's
origin, exponents, slots, slot order and output index into the collect
register, and in the same cycle the context is freed or continues with a child
(see Work lists). A group can take a context every second cycle.

Stage A takes one full collect register a cycle, in round-robin order over the
groups, and registers the parent origin, the exponents and the four children
in slot order. Stage B quantizes every child against the origin, assigns
output indices and hands the growing children to the work lists. Output
indices come from a running counter that starts at 1 after the root. Small
children of a node get the first indices, then its growing children, then the
child that its context continues with. The collect register counts the node's
small and growing children and its growing children for each lane, and stage A
registers these counts, so stage B only adds them to the list counts. Stage B
waits while the output stage cannot take the line or a lane list lacks room
for its pushes. The output index of the continued child and the bundle of
small children reach the producing context through a register, one cycle after
stage B.

The line is registered in the output stage's input register. From there it
goes to the write register when the register is empty or being taken.
Otherwise it is stored in the output buffers, and stored lines are moved to
the write register in cycles in which the input register is empty. The input
register takes a new line in the cycle in which its line leaves. The write
register holds its content while ``write_ready`` is low. Bits 511:384
and 63:51 of a line are zero, so a stored line takes three words, and the
output index is kept in the zero field.

.. list-table::
   :header-rows: 1

   * - buffer word
     - content
   * - SRAM 0, address ``2k``
     - line bits 127:0, with the output index in bits 61:51
   * - SRAM 1, address ``2k``
     - line bits 255:128
   * - SRAM 0, address ``2k + 1``
     - line bits 383:256

The buffers hold 128 lines. A line is written in two cycles and read in three.
``done`` pulses in the cycle after the fabric interface takes the last line,
which is when the number of lines taken equals the number of output indices
given out, because every pending node already holds an index.
``node_count`` is that number.

Work lists
----------

A child of size class 1 or 2 covers at most four leaves, so its own output
node has only leaves and creates no work. Such small children stay with the
context that produced them, in a bundle of up to four entries (node index and
a pair flag, with consecutive output indices), and any free context of the
same group takes them one at a time. A context takes a growing node only when
its bundle is empty and not reserved, so every growing node has room for its
small children before it starts.

Growing children (size class 3 and above) are pushed onto the list of the lane
that holds them, the largest size class first, so the smallest is popped
first. A push is held in the list's push register for one cycle and then
written, and the lane's list is not popped while its push register is full,
so a pop always sees the newest entries. Each lane list keeps up to 16
entries in registers. Room for a push and the refill threshold count the held
push with the entries. A list with 13 written entries or more moves its oldest
entry to the stack SRAM, and a list with 8 or fewer entries and held pushes
takes the SRAM's top entry back when that entry is its own. The SRAM's top
entry is read ahead and held in a register, so the refill and the pop logic
never wait for the macro's access time.

.. list-table::
   :header-rows: 1

   * - bits
     - list entry and stack word
   * - 10:0
     - binary node index
   * - 21:11
     - output node index
   * - 25:22
     - size class
   * - 27:26
     - owning lane (stack word only)

At most three growing nodes of a lane are popped for processing at once. One
growing node is popped a cycle, under the stack limit below. The reservation
of a growing node is the largest number of growing children it can have: 1
for size class 3 (at most 8 leaves), 3 for size class 4 and 4 above.

A context continues with a small child whenever it has one. It continues with
a growing child only if that child lies in its own lane and passes the stack
limit, and at most one context a cycle does so, in a cycle without a growing
pop. A context that qualifies is held back from the take until its group is
granted the turn (round-robin over the groups), and growing pops stop in the
cycle after any context was held back. A continuation may therefore take a
lane above three growing nodes for the few cycles until its parent leaves
stage B.

Stack depth
-----------

Let ``D`` be the number of growing entries on the lists and in the SRAM, and
``R`` the sum of the reservations of the growing nodes being processed. A node
completes with at most its reservation in pushes, so ``D + R`` never rises
when a node completes. A pop or a continuation of a growing node with
reservation ``r`` is allowed only if ``D + R - 1 + r <= 61``. The check reads registered room flags, one for
each reservation 0, 1, 3 and 4, so it needs no adder or comparator. The
accounting (``bvh_packer_load``) forms the flags each cycle for every step
that the cycle can take, -1 to 4 entries, from registers only, and the pop or
continuation that happens selects one of them; ``D + R`` itself is held as
the value after the cycle's release plus the step of the cycle before. A
k-induction proof (``tests/rtl_change/load_room``) shows this equal to a
single ``D + R`` register compared with one constant per reservation. A finished node
hands back its unused reservation one cycle after stage B, which overstates
``D + R`` for that cycle and never understates it. One exception
keeps the build from stopping: when no growing node is being processed, the
top entry of the lane that took the last such exception is popped anyway.
The children of that node go to the same lane, so from then on the lists
grow as in a plain depth-first walk until a normal pop is possible again.

In a depth-first walk with the smallest child popped first, an entry left on
the stack below the current node has a size class no smaller than that node.
Let ``f(n)`` be the largest number of entries that the walk holds above its
starting point for a subtree of ``n`` leaves. A node whose growing child of
``m`` leaves is popped in position ``j`` (from the bottom of its push group)
leaves ``j - 1`` siblings below it, each of at least
``max(5, 2^(c-1) + 1)`` leaves where ``c`` is the size class of ``m``, and
the four children cover ``n`` leaves. Hence

``f(n) = max(j, j - 1 + f(m))`` over all ``j`` from 1 to 4 and ``m >= 5`` with
``m + (j - 1) * max(5, 2^(c-1) + 1) + (4 - j) <= n``,

with ``f(n) = 0`` for ``n`` below 8. The recurrence, evaluated for every ``n``
up to 2,048, gives ``f(2048) = 16``, reached by a chain of nodes of 2,048,
2,042, 1,015, 500, 241, 110, 43, 16 and 5 leaves. It holds for every tree shape
because it assumes nothing beyond the size classes and the leaf count.

Outside the exception ``D <= 61``. The exception starts with ``D <= 61`` and
then walks depth-first, so ``D <= 61 - 1 + 16 = 76``. A list moves an entry to
the SRAM only while it holds 13 or more, so an entry is written to the SRAM
only while ``D`` is at least the SRAM depth plus 13. The SRAM depth before a
write is therefore at most 63, and the 64 words are never exceeded.

Particular shapes stay far below this bound. A chain gives every output node
at most one growing child, and the walk holds one entry. Equal keys give a
perfect tree with three deferred siblings at each of the four growing levels
(512, 128, 32 and 8 leaves). A depth-first walk of the reference collapse
with this push order holds at most 12 growing entries for 2,048 random keys,
13 for equal keys and 12 for 30 distinct powers of two followed by equal
keys. With all contexts
running, the unit testbench measured the figures below, and the exception was
never taken.

.. list-table::
   :header-rows: 1

   * - keys (2,048 boxes)
     - output nodes
     - largest ``D``
     - largest SRAM depth
   * - random
     - 973
     - 52
     - 7
   * - equal
     - 1,365
     - 58
     - 15
   * - planar (z fixed)
     - 990
     - 51
     - 11
   * - powers of two, then equal
     - 1,355
     - 55
     - 12

Cycle count
-----------

A round of reads takes six cycles: the read leaves in cycle ``t``, its
response is seen in ``t + 5`` and the next round leaves in ``t + 6``. A node
of size class 1 needs one round (three reads, one a cycle, about 9 cycles to
completion). A growing node needs up to four dependent rounds, the parent read
and three of children, and completes in about 29 cycles. A node of size class
2 needs two or three rounds (about 22 cycles). For 2,048 random keys a lane
handles about 245 nodes, 90 of class 1, 68 of class 2 and 85 growing, which
is about 5,000 context-cycles, or about 1,250 cycles for its four contexts.
The ramp at the root, where fewer than four lanes have work, and the tail add
about 200 cycles. The pack phase thus takes about 1,450 cycles, and the write
port, busy for one of every 1.5 cycles, is not the limit. Equal keys give
1,365 nodes and about 5,450 context-cycles a lane.

.. list-table::
   :header-rows: 1

   * - keys (2,048 boxes)
     - output nodes
     - cycles from ``start`` to ``done``
   * - random
     - 973
     - 1,463
   * - equal
     - 1,365
     - 1,645
   * - planar (z fixed)
     - 990
     - 1,483
   * - clustered (eight centres)
     - 984
     - 1,459
   * - powers of two, then equal
     - 1,355
     - 1,840

The figures were measured in a unit testbench of ``bvh_packer`` with four lane
models that answer with the five-cycle round trip, a write port that is always
ready, and node records built from the radix tree of the specification. Every
line was decoded from the root and compared with a reference collapse. Runs
with ``write_ready`` low for 30 to 70 percent of the cycles, with drops of up
to 200 cycles, and with core resets in mid-pack gave the same trees. These
figures predate the collect registers, the list push registers, the registered
pop start and the output input register. That unit testbench is not part of
the repository, so they were not measured again.

The top-level testbench measures the whole build. The pack phase is taken
below as the cycles from the first line write to ``cmd_done``, before and
after the register stages were added. Each pop now starts its context one
cycle later, and the children of a finished node reach the lists two cycles
later. Because every group takes its own finished contexts, up to four
contexts are released in one cycle, which makes up part of this. The workload figure (``random_2048_c``) went from 6,926 to
6,934 build cycles with 465 conflict cycles, or 6,469 against the target of
6,500.

.. list-table::
   :header-rows: 1

   * - build
     - output nodes
     - pack cycles before
     - pack cycles after
   * - ``random_2048_a``
     - 987
     - 1,502
     - 1,570
   * - ``random_2048_b``
     - 993
     - 1,490
     - 1,537
   * - ``random_2048_c``
     - 991
     - 1,540
     - 1,543
   * - ``equal_2048``
     - 1,365
     - 1,680
     - 1,742
   * - ``planar_2048``
     - 987
     - 1,507
     - 1,627
   * - ``skewed_2048``
     - 982
     - 1,504
     - 1,531

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - ``STACK_LIMIT``
     - 61
     - limit of ``D + R`` for a normal growing pop; at most 61 keeps the
       stack SRAM bound above
   * - ``CONTEXTS_PER_LANE``
     - 4
     - node contexts of each lane group, 1 to 4
   * - ``CONTINUE_CHILD``
     - 1
     - a taken context continues with one of its children

Fewer contexts or no continuation save area and cost cycles. Measured in the
same testbench for 2,048 boxes:

.. list-table::
   :header-rows: 1

   * - setting
     - random keys
     - equal keys
   * - defaults
     - 1,463
     - 1,645
   * - ``CONTINUE_CHILD`` 0
     - 1,561
     - 1,748
   * - ``CONTEXTS_PER_LANE`` 3
     - 1,829
     - 1,890

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - pulse at pack start; clears the packer
   * - ``count``
     - in
     - 12
     - boxes of the build; 1 makes leaf 0 the root
   * - ``root_index``
     - in
     - 11
     - internal root for ``count`` of 2 or more
   * - ``node_line``
     - in
     - 34
     - line address of output node 0
   * - ``read_valid``, ``read_data``
     - out
     - 8, 992
     - lane ``l`` channel ``c`` at bit ``2l + c``, data as ``xi_`` in pack
   * - ``response_valid``, ``response_data``
     - in
     - 8, 992
     - as ``xo_`` in pack, seen five cycles after the read
   * - ``write_valid``, ``write_ready``
     - out, in
     - 1, 1
     - a line moves in a cycle with both high
   * - ``write_addr``, ``write_tag``, ``write_data``
     - out
     - 34, 11, 512
     - ``node_line`` plus index, the output index, the line
   * - ``buffer_ce``, ``buffer_we``, ``buffer_addr``, ``buffer_wdata``
     - out
     - 2, 2, 16, 256
     - output buffer SRAM ``s`` in the ``s`` field of each bus
   * - ``buffer_rdata``
     - in
     - 256
     - read data, one cycle after the read
   * - ``done``
     - out
     - 1
     - pulse after the last line is taken
   * - ``node_count``
     - out
     - 12
     - output nodes of the build
