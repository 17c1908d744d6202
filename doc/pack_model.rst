Pack phase cycle model
======================

The packer keeps ``K`` output nodes in flight. Each node is popped from the
pending-node stack, reads its own binary record, then the records of its
children, then those of the children of every node that the collapse expands.
The pack phase is therefore bound by the dependent read rounds of each node
and by how evenly the reads spread over the four lanes, not by the L2 write
port. ``model/pack_cycles.py`` simulates this cycle by cycle on the trees of
the reference model.

Model
-----

The model makes the following assumptions.

* One stack entry is popped a cycle into a free slot, and the node's first
  read is presented in the next cycle.
* Every lane serves one node read and one leaf read a cycle. Requests are
  granted to the oldest node first. A response is usable 5 cycles after its
  request, and a read that depends on it can be presented in that cycle.
* One node finishes a cycle. It pushes its internal children with the largest
  size class first and hands its line to the L2 write port, which takes one
  line a cycle without back-pressure. Pack ends with the last write.
* With four work lists, a node goes to the list of lane ``p >> 9`` and the pop
  takes the list with the fewest nodes in flight. With one list, the pop takes
  the top of the stack.
* With cached references, the top 8 stack entries keep the two child
  references that the parent read with the child's record, so a node popped
  from them skips the read of its own record. An entry that sinks below the
  top 8 loses them.
* With a push delay of ``d`` cycles, the children of a node that finishes in
  cycle ``t`` can be popped from cycle ``t + d`` on. The default of 0 lets the
  pop of the same cycle take them. A start delay of ``s`` cycles moves the
  first read of a popped node ``s`` cycles later.

The tree ``chain_2046`` holds 66 equal boxes on each of the 31 keys of
``chain_31``, so its upper levels form a chain of depth 30 over balanced
subtrees. The table below was produced by
``python3 model/pack_cycles.py --in-flight 1 8 16 24 --cached 0 8``. The read
counts do not depend on ``K``: 3,033 node reads and 2,048 leaf reads for
``random_2048_a`` and 3,411 and 2,048 for ``equal_2048``, or about 2,100 node
reads with cached references.

Results
-------

The output node counts are 987 for ``random_2048_a``, 1,365 for
``equal_2048`` and 997 for ``chain_2046``.

===  =====  ======  ======  =====  ======  =====  ======  =====
K    lists  cached  random         equal          chain
---  -----  ------  -------------  -------------  -------------
\    \      \       cycles  stack  cycles  stack  cycles  stack
===  =====  ======  ======  =====  ======  =====  ======  =====
1    1      0       17,472  12     20,471  15     17,168  9
8    1      0       2,842   61     3,479   74     3,225   60
16   1      0       1,732   94     2,187   138    2,659   111
24   1      0       1,370   114    1,766   156    1,936   117
8    4      0       2,281   53     2,598   80     2,505   57
16   4      0       1,305   102    1,654   141    1,746   119
24   4      0       1,119   116    1,594   176    1,418   180
8    1      8       2,309   56     2,746   72     2,645   68
16   1      8       1,503   92     1,663   137    1,960   113
24   1      8       1,380   113    1,502   162    1,794   97
8    4      8       1,729   52     2,006   80     2,107   53
16   4      8       1,117   94     1,525   141    1,428   105
24   4      8       1,052   110    1,452   166    1,404   133
===  =====  ======  ======  =====  ======  =====  ======  =====

The register stages of the packer add two cycles between a context's finish
and the first pop of its children (the collect register and the list push
register) and one cycle between a pop and the node's first read (the start
register). The model at ``K = 16`` with four lists and cached references gives
the figures below, with ``--push-delay 0 2`` and ``--start-delay 0 1``. The
added latency costs about 5% for random keys and for the chain, whose nodes
wait for their parent at every level, and 1% for equal keys.

=====  =====  ======  =====  =====
push   start  random  equal  chain
=====  =====  ======  =====  =====
0      0      1,117   1,525  1,428
2      0      1,127   1,519  1,531
2      1      1,172   1,541  1,504
=====  =====  ======  =====  =====

A node takes about 3.4 read rounds, or 17 cycles, so one node a cycle needs
at least 17 nodes in flight. With one list, the nodes near the top of the
stack mostly lie in one lane, and that lane's node port limits the phase.
Four lists spread the reads and save 8 to 35% at 16 nodes in flight.

Stack depth
-----------

With one node in flight, the stack depth is bounded by the push order. Let a
node with ``n`` leaves push a group of internal children, and let ``b`` of
them stay below the entry on top. Every one of those has a size class no
smaller than the top entry's class ``c``, so each holds more than
``2^(c-1)`` leaves while the top entry holds at most ``2^c``. The top entry
therefore holds at most ``2 (n - b) / (b + 2)`` leaves, which is two thirds of
the parent when one sibling stays below it. The depth ``S(n)`` reached above
the node's own entry then obeys

``S(n) = max(S(n - 2), m, b + S(2 (n - b) / (b + 2)))``

over groups of ``m`` entries (2 to 4) and ``b`` from 1 to ``m - 1``, with
``S(n) = 0`` for ``n`` up to 4. This gives ``S(2048) = 21``, against 9 to 15
entries measured with ``K = 1``.

The bound does not hold with several nodes in flight. The nodes in flight are
then popped from different levels of the pending set, each of them pushes up
to four children, and the depth grows with ``K``, to between 52 and 80
entries at ``K = 8`` and beyond 90 at ``K = 16``.

A pop rule that keeps room for four pushes from every node in flight
(``--capacity 64``) falls back to one node at a time whenever the stack is
deep. It took 1,900 to 6,500 cycles at ``K = 8`` and 5,100 to 14,800 at
``K = 16``, and still reached 60 to 75 entries, because a pop with nothing in
flight must always be allowed. None of the measured configurations meets the
budget of about 1,450 pack cycles within a 64-entry stack. At ``K = 16`` with
four lists and cached references, the phase fits the budget for random and
chain trees, takes 1,525 cycles for equal keys and needs about 140 stack
entries.
