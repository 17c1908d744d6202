Verification
============

The top-level testbench ``flaxen_bvh_tb`` drives ``flaxen_bvh`` through its
ports alone. It builds the clusters of the reference model's cases, decodes
every tree that the builder writes to memory and compares it node by node with
the model. It was written from the specification and the interface description,
not from the RTL. The sign-off tool runs it once for each run below, from the
project root, with ``+period_ns`` added last, and a run passes when its last
line is ``BENCH PASS``. The first mismatch prints ``BENCH FAIL`` with its cause
and stops the run. A second testbench, ``bvh_lane_tb``, drives one lane
through its own ports.

Testbench
---------

The testbench has three parts, one module each.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``flaxen_bvh_tb``
     - clocks and resets, the command port, the port monitor, the tree check
       and the runs
   * - ``bvh_tb_l2``
     - L2 memory of 512-bit lines, request ready patterns, read latency and
       response order, and the fabric protocol checks
   * - ``bvh_tb_ring``
     - register ring host: frames, answers, ring resets and stray bytes

``clk`` runs at ``+period_ns`` (1.0 ns). ``ring_clk`` runs at 4.004 ns, 0.1%
slow, so that its edges drift across those of ``clk`` and every crossing is
exercised at every phase. ``scan_en`` and ``scan_in`` are held at 0. At the
start both resets are asserted together for 40 ring cycles and released within
a few cycles of each other. Every pin is driven from a clocked process just
after the edge, and every check samples the values before the edge.

Each build takes its count, node count, expected ``box_error`` and line count
from the summary word of the case's ``.exp`` file, places the ``.mem`` image at
line addresses with bit 33 set whose low bits carry over within the cluster,
and builds the descriptor with random reserved bits 127:80. Images and node
ranges are reused between builds on purpose, so that a line or node left over
from an earlier build is caught.

L2 model
~~~~~~~~

A read takes a copy of the line when it is accepted, so a response of an
aborted build carries the old data even when a new image has been placed at the
same lines. A write stores its data when it is accepted. Responses are held
until ``l2_rsp_ready`` takes them. Between responses the data, tag and
``l2_rsp_write`` pins carry random values.

.. list-table::
   :header-rows: 1

   * - setting
     - values
   * - ``l2_req_ready``
     - Always high, or random and 55% high, or single-cycle drops (one cycle
       in three low, never two in a row), or long stalls of 16 to 300 cycles
       about once in 400 cycles with single drops in between.
   * - latency
     - Counted from acceptance to the cycle in which the response is first
       sampled, 64 cycles by default or uniform in a range.
   * - order
     - In order, where the oldest response waits for its latency, or any
       response whose latency has passed, chosen at random.

Checks
------

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - L2 request
     - A request waiting for ready does not change, unless a core reset
       withdraws it. A read lies in the cluster's lines and carries its line
       offset as tag, and no line is read twice in one build. A write lies in
       ``[node_line, node_line + N)`` and carries its node index as tag, and
       no node is written twice in one build. At most 64 reads are
       outstanding. No request is made outside a build.
   * - L2 response
     - ``l2_rsp_ready`` is high except in reset.
   * - command
     - ``cmd_ready`` is low from the cycle after a descriptor is taken until
       ``cmd_done``, and high only when every response has been taken.
       ``cmd_done`` is a single pulse of a running build, comes after the last
       write acknowledgement, and finds every line read and every node written.
       A refused descriptor gives ``cmd_done`` exactly 4 cycles after it was
       taken, with no L2 request.
   * - reset
     - From the eighth cycle of ``rst_n`` asserted, ``cmd_ready``,
       ``l2_req_valid`` and ``l2_rsp_ready`` are low.
   * - tree
     - The tree is decoded from node 0, depth first in slot order, following
       internal references to ``node_line + index``. Every node must have been
       written by this build and must equal the model's node at the same
       position with the index fields of internal children masked. Each of the
       ``N`` nodes is reached exactly once.
   * - registers
     - After each build ``NODE_COUNT`` is ``N``, ``BUILD_CYCLES`` equals the
       cycles from acceptance to ``cmd_done``, ``STATUS.box_error`` and
       ``STATUS.desc_error`` are as expected and are then cleared through
       ``CONTROL``, and ``BUILD_COUNT`` counts the builds since the last core
       reset. An idle ``STATUS`` shows no busy, draining or phase bits.
       ``CONFLICT_CYCLES`` is 0 after a build of at most 24 boxes, because
       no lane then holds more records in pass 0 than its six credits and
       lane 0 reads alone in the later passes.
   * - ring
     - Every answer starts with 0x00 or 0x01, a done read has four data
       bytes, no byte comes outside an access and every byte comes within 256
       ring cycles.

A build that gives no ``cmd_done`` within 30,000 cycles, or a descriptor that
is not taken within 20,000, fails the run, and every run has a watchdog of
200 us.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - stimulus
     - covers
   * - ``workload``
     - ``random_2048_a``, ``_b`` and ``_c`` back to back with an ideal L2,
       each held to its pack figure (1,570, 1,537 and 1,543), and after the
       last build it prints ``FIGURE build_cycles`` and
       ``FIGURE conflict_cycles`` from the registers, then fails unless they
       are the specification's reference figures (6,934 and 465) and their
       difference is at most 6,500
     - sustained throughput and the activity for power, DR-1, DR-2, DR-3
   * - ``equal``
     - ``equal_2048``, printing ``FIGURE equal_build_cycles`` and failing
       unless it is the reference figure 6,441 with a pack figure of 1,742,
       then ``reserve_2048``,
       printing ``FIGURE reserve_build_cycles`` and failing unless it is
       6,825, then ``comb_2048``, failing unless it takes 6,624 cycles
     - DR-1, DR-2, DR-4 (1,365 nodes, longest prefixes), the stack limit
       (``reserve_2048``), the room flag after a growing continuation
       (``comb_2048``)
   * - ``planar``
     - ``straddle_1700``, then ``planar_2048``, ``chain_31`` and
       ``skewed_2048``, the first and last of these held to their pack
       figures (1,627 and 1,531), then ``far_leaf_1601``
     - DR-4, a root formed in lane 3 (``skewed_2048``, split at sorted
       position 1,799), two refit arrivals sent into one crossbar queue in
       one cycle (``straddle_1700``), a leaf read across lane groups
       (``far_leaf_1601``)
   * - ``small``
     - ``random_2048_a``, then ``small_1`` to ``small_5``, ``pairs_16`` and
       ``top_face_4`` at the same lines and node range
     - DR-5, DR-3 (``pairs_16``, ``small_2``), R2-1 (``top_face_4``)
   * - ``nonfinite``
     - ``nonfinite_64`` and ``header_error_8`` with ``box_error`` set, then
       ``grid_limit_16`` and ``random_2048_b`` with the error cleared
     - sticky error and its clearing. In ``grid_limit_16`` origin times
       scale is exactly -2^31 on x and z, which is in range, and
       2^31 - 4,096 on y.
   * - ``ready_drops``
     - ``random_2048_a`` and ``equal_2048`` with single-cycle drops of
       ``l2_req_ready``, ``pairs_16`` with random ready
     - DR-6 (every request exactly once)
   * - ``reorder``
     - ``random_2048_c`` with random ready, latency 4 to 200 cycles and
       responses in any order, then ``planar_2048`` and ``small_3`` with
       latency 1 to 120 in any order
     - R2-2, write acknowledgements in any order
   * - ``busy``
     - a descriptor presented 200 cycles into a build, which waits and is
       built next, and ``SCRATCH`` writes and reads, ``ID`` and ``STATUS``
       reads in load and in sort
     - the command port while busy, register accesses during a build
   * - ``core_reset``
     - First a read of ``ID``, and then of ``STATUS`` with ``desc_error``
       set, is met by an 8-cycle ``rst_n`` 0 to 40 ``clk`` cycles after the
       ring edge that takes its command byte, one read each. A reference
       build gives the cycles of the last read, the first write
       and ``cmd_done``. Then ``rst_n`` is asserted alone in mid-load,
       mid-sort (for 8 cycles, the minimum) and mid-pack, each time followed
       by a full build at the same lines and node range. Last, with latency
       100 to 400 cycles in any order, a core reset with 32 reads
       outstanding, a second one 3 cycles after it, and a third 32 reads into
       the build that follows. Then, with an ideal L2 again, two resets of 12
       cycles find the packer stopped: one 40 cycles after the ``cmd_done``
       of ``pairs_16``, with every packer clock gate closed, and one 30
       cycles after the last line write of ``random_2048_b``, whose writes
       take 200 cycles, in the pack phase with write acknowledgements
       outstanding. Each is followed by ``equal_2048`` presented in the first
       cycle after it.
     - Each read is refused or done with the value held before the reset.
       DR-8, DR-9, R2-3. The next descriptor waits from the reset or from
       the first cycle after it and is taken in the first cycle that
       ``cmd_ready`` allows, after the stale responses have drained. Each
       ``equal_2048`` after a reset takes the reference 6,441 cycles.
   * - ``ring_reset``
     - First, with the core idle, a write command byte is sent as a stray in
       each of the last three ring cycles of a write's answer and of a read's
       answer, each followed by a read of ``ID``, and frames are sent in the
       first ring cycle after an answer. During a build, ``ring_rst_n`` is asserted alone two bytes into a
       write frame, in the answer of a read (with a byte sent while the reset
       is asserted) and one cycle after a whole write frame, each time
       followed by an access in the first ring cycle after the reset. Then
       ``rst_n`` is asserted alone two ring cycles into a ``SCRATCH`` write,
       with an access during the reset and accesses from the first cycles
       after it, and four more core resets come 8 to 11 ring cycles into
       further writes. Two ring resets carry frames of their own, a
       ``SCRATCH`` write and part of another in the first and a ``SCRATCH``
       write and an ``ID`` read in the second, with the last byte on the
       final edge of ``ring_rst_n`` low and a ``SCRATCH`` read in the first
       ring cycle after it.
     - Stray bytes are dropped, ``SCRATCH`` keeps its value and a frame in
       the first cycle after an answer is taken. A ring reset leaves the
       build untouched. R2-4 (a refused write is
       never done after the reset). ``BUILD_COUNT`` is cleared by the core
       reset. Bytes sampled with ``ring_rst_n`` low are dropped.
   * - ``registers``
     - ``ID``, ``SCRATCH`` patterns, writes to unused and read-only
       addresses and ``CONTROL`` reads, then descriptors with counts 0,
       2,049, 4,095 and 3,000 around builds of ``small_2`` and ``chain_31``,
       and a ``CONTROL`` write without bit 0, which keeps the errors
     - ``STATUS.desc_error``, the register map
   * - ``stalls``
     - ``equal_2048`` and ``random_2048_b`` with long ``l2_req_ready``
       stalls and latency 16 to 300 cycles in order, which returns responses
       in bursts
     - output buffers under back-pressure (DR-1 fix)

A pack figure is the number of cycles from the cycle in which the fabric takes
the build's first line write to the cycle of ``cmd_done``, as in the table of
the Packer chapter, section Cycle count. Those figures were measured by this
testbench when the packer's register stages were added, and every build in a
given order of builds is cycle-exact, so they hold as the reference figures
do. The testbench prints them in its log but not as ``FIGURE`` lines, so the
sign-off tool's figures are the four reference figures alone.

``straddle_1700`` and ``far_leaf_1601`` come from ``model/make_cases.py``
like the other cases. In ``straddle_1700`` lane 2 sends a single refit
arrival into its crossbar queue (leaf 1024) and then two in one cycle (node
1024 to lane 1 and node 1535 to lane 3). This coincidence rests on the refit
timing of the lanes, and it was found with a probe of lane 2's ``xo_valid``
in a scratch simulation that is not part of the repository. It holds for the
first build after the power-on reset, which is why the case opens the
``planar`` run. Built after ``skewed_2048``, the case takes 6,071 cycles in
place of 6,070, because one of the two arrivals leaves a cycle earlier and the
other a cycle later, and the queue never takes two records in one cycle. The
testbench does not see the lane ports, so a change of refit timing can lose
the coincidence without a failure. The root of ``far_leaf_1601`` lies in lane 2 and holds
leaf 0, so a context of lane group 2 reads a leaf from lane 0, and lane 0's
leaf channel then rests with that response.

In ``reserve_2048`` every node of 32 boxes or more has four children of a
quarter each and every 8-box node collapses to one 5-box child and three
leaves. Every growing node except the 5-box ones therefore pushes as many
growing children as it reserves, which is the case in which a finished node
hands back nothing and ``D + R`` stays at the stack limit longest. The
figure 6,825 is the build's cycle count on the RTL of commit ``e0f6dd4``
and holds as a reference figure in the same way as 6,441, since the build is
cycle-exact.

``comb_2048`` holds sixteen combs of 128 boxes, four in each lane. A comb
splits off one leaf at each of its 26 levels above a run of 102 equal keys,
so every collapsed comb node has three leaves and one growing child of size
class 5 or more that lies in its own lane, and its context continues with
that child. Contexts of all four lane groups then ask for growing
continuations at the same time, and context 14 of lane group 3 runs one of
the combs. In the cycle after a growing continuation by context 14, a
context of another group has a continuation candidate of size class 5 or
more 8 times in the build, so room flag 3 of that cycle decides whether the
candidate continues. The first time, ``D + R`` is 60 and the flag refuses
the continuation. This was found with a probe of the packer's continuation
signals in a scratch simulation that is not part of the repository. With
that flag inverted after a continuation by context 14 (mutant 18, applied by
hand to a scratch copy of the RTL), the tree is unchanged and the build takes 6,666 cycles with a pack figure of 1,633 in place of
1,591. The figure 6,624 is the build's cycle count after ``equal_2048`` and
``reserve_2048`` in the ``equal`` run, measured on the RTL of commit
``09b3418``, and it holds as a reference figure in the same way as 6,825.

DR-7 is covered by the sign-off tool, which repeats every run on the netlists
from random and all-ones starts, and by the four-state simulation after reset.
The testbench judges no output before the power-on reset has acted. The
design's assertions open in each unit once its reset input has been low for 8
clock edges in a row (``bvh_reset_watch``), since the reset stages ahead of a
unit hold random values for up to four cycles after a power-up.
``make random-start`` (``tests/random_start``, in CI) runs all twelve tests on
the RTL from random starts 1 to 4 and from all ones with the assertions on
from the first edge, and every run must pass. On commit ``251e023`` all 60 runs
pass. Built with the watch open from the first edge
(``tests/cases/reset_watch_open.sv``) all 60 fail, and on the RTL before that
commit 12 fail (``never_third`` at 1 ns from random start 2). DR-10 to
DR-13 are covered by the physical checks. Scan is not exercised here.

Lane testbench
--------------

``bvh_lane_tb`` takes the place of the spine around one ``bvh_lane`` and
checks every lane output in every cycle in which the specification gives its
value. The sign-off tool runs it as an extra testbench of the lane, so it
counts for the lane's coverage and mutants but not at a release, where the
top-level testbench alone binds.

A build has eight boxes, all in lane 0 after pass 0. Boxes 0 and 4 go
through the Morton unit with scale 1 and the origin at 0, so every grid cell
is the integer part of its coordinate. The testbench acts as the other three
lanes and the crossbar. In pass 0 it sends the records of boxes 1, 2, 3, 5, 6
and 7, and in every pass it writes each record of the lane back at the
position that the lane gave it, two cycles after it left, and returns its
credit. The expected positions come from a stable sort on the digit of each
pass, and the root and node records from the parent rule of the
specification. Each phase starts in the first cycle in which ``ctl_idle`` is
high, counted from the second cycle after the last input, because the lane
shows an input in ``ctl_idle`` two cycles later. The spine waits longer than
that, so a lane that reports idle too early is not seen by the top-level
testbench.

.. list-table::
   :header-rows: 1

   * - phase
     - rule
   * - every phase
     - ``hist_valid`` is high only in the histogram phase and
       ``ctl_root_valid`` only in refit. ``xo_valid`` is low in idle, load
       and histogram.
   * - load
     - ``ctl_error`` is low after finite boxes.
   * - histogram
     - 64 counts in consecutive cycles, each the number of the lane's
       records with that digit.
   * - scatter
     - Records leave on channel 0 in local order with the expected body and
       destination. No more than six leave before a credit comes back, and in
       pass 1 none comes back until the lane has stopped for 12 cycles.
       ``ctl_done`` is low while records remain and high at the end.
   * - refit
     - One ``ctl_root_valid`` pulse with the expected index, and no arrival
       leaves the lane.
   * - pack
     - A response is on ``xo_`` exactly three cycles after its request and in
       no other cycle, with the expected node record or leaf box and index,
       and all eight bits of its tag.
   * - reset
     - ``xo_valid``, ``hist_valid``, ``ctl_done``, ``ctl_root_valid`` and
       ``ctl_error`` are low from the third cycle of ``rst_n`` low to the
       second cycle after it rises.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
   * - ``build``
     - two builds, the second with three equal keys
   * - ``reset``
     - ``rst_n`` low for 8 cycles after three records of pass 2 and a new
       build from the second cycle after ``rst_n`` rises, since the lane
       registers its reset once more. Then 11 cycles after five records of
       pass 4, and another build.

Coverage and mutants
--------------------

The figures below are from ``signoff run`` with ``--only coverage`` and
``--only mutants`` (seed 0) at each level, over all runs together. No code is
excluded from coverage.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
   * - ``bvh_lane``
     - 100%
     - 100%
     - 26 of 30
     - 15 of 20
   * - ``flaxen_bvh``
     - 99.6% (2,007 of 2,015)
     - 97.9% (802 of 819)
     - 27 of 30
     - 19 of 20

The top-level testbench is the top's only testbench, so the ``flaxen_bvh``
row is what counts at a release. Both rows are from ``signoff run`` on
commit ``251e023``. The mutant draw follows the text of the RTL, so it
changes when the RTL does. The top's survivors are mutants 0, 27, 29 and
109, and the lane's 1, 20, 91, 98, 99 and 103.

The lane testbench adds no line or branch. The last lane line to be reached,
two arrivals that leave the lane in the same cycle, has been covered since
``straddle_1700`` joined the ``planar`` run.

In the draw of run 13 the lane testbench caught four mutants that the
top-level testbench missed: bit 3 of the node tag, which the packer leaves at
0, the Morton unit's idle flag, ``ctl_done`` stuck at 1 and one in the sort
bank's pass flag. The lane mutants that survive both testbenches change
nothing that the specification fixes at the ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - write enable of sort SRAM 1 stuck at 1
     - The SRAM overwrites a word in the cycle it reads it, and every word is
       written again before it is read again.
   * - ``pack_valid`` without reset
     - Its input is cleared in the first cycle of reset, and a reset lasts at
       least 8 cycles.
   * - write queue entry 0 of a refit slot loaded too often (two control
       mutants)
     - Seen only when a slot's write queue holds three or more node records,
       which no case reaches.
   * - end position of the leaf reader loaded in every cycle but the start
     - It loads the same value from the box count, which holds for the build.
   * - lane clock gate held open
     - Registers behind it, among them ``xo_data``, change outside a build,
       where the specification gives them no value.

Outcomes left open
------------------

Where the specification allows more than one outcome, the testbench accepts
each of them and checks that they agree.

* A ring write met by a core reset may be refused or done. Either way
  ``SCRATCH`` and the sticky errors read 0 after the reset, and ``SCRATCH``
  must not change in the 300 cycles that follow.
* After a ring reset one cycle after a whole write frame, ``SCRATCH`` holds
  either the old or the new value.

Proofs of the RTL changes
-------------------------

The changes after the RTL freeze that keep the cycle behaviour carry
k-induction proofs (SymbiYosys with Yices), run by ``make rtl-proofs`` and in
CI. Each is also run on a break of the change (``BAD=1``), where it must fail.
The proofs start in reset, so they read ``bvh_reset_watch`` as the stand-in
``tests/cases/reset_watch_open.sv``, which opens the assertions from the first
edge.

.. list-table::
   :header-rows: 1

   * - proof
     - what it shows
     - assumptions
   * - ``tests/rtl_change/list_top``
     - the lane list's registered top entry equals the entry at ``top``
       whenever the list holds one
     - starts in reset; no pop or spill beyond the entries held
   * - ``tests/rtl_change/load_room``
     - the pack accounting of ``bvh_packer_load`` (load, room flags, growing
       nodes in flight per lane, the none and one flags) equals the
       single-register accounting it replaced, kept in the harness as it
       stood in commit ``8a0e449``
     - starts in reset; at most one growing pop or growing continuation a
       cycle; reservations of 0 to 4
   * - ``tests/rtl_change/phase_flags``
     - the control's registered phase flags (load, hist, queue, pack), which
       open the units' clock gates, equal the decode of its phase register in
       every cycle after reset (assertion ``flags_are_phase``); the break sets
       the pack flag at reset and fails at step 2
     - starts in reset; any inputs. The clock gate in front of the command
       descriptor is modelled as open, which lets that register take any
       value in every cycle, a superset of what the real register can hold
   * - ``tests/rtl_change/clock_gates``
     - the distributor, crossbar and packer as clocked now (the root clock and
       their phase flag, ANDed into each gate's enable) equal the same units of
       commit ``1473a94`` behind the top's coarse gate, in every register,
       output and shared gated clock (Yosys ``equiv_simple`` and
       ``equiv_induct``, the gates modelled as latches); the break drops the
       coarse enable from the contexts' slot gates, and a bounded check from
       equal zero states then shows the slot clock differing at step 1
     - the two sides agree for one clock phase; the start from power-up is
       not covered. The top's own wiring of each unit's enable is copied
       into the harness and run by the bench, not proved
   * - ``tests/rtl_change/reset_watch`` (``make reset-watch-proof``)
     - the lane's refit, the control, the fabric interface and the packer of
       commit ``251e023`` equal the same units before it in every register
       and output once assertions are removed, as synthesis removes them;
       the break takes a refit slot's write budget update away and fails
       the refit proof
     - the two sides agree for one clock phase, as in the proof above

The second proof's one-step assumption is the packer's assertion
``one_step_a_cycle``, which the twelve bench runs check in every cycle. A
trial on a scratch copy (commit ``b6fae44`` with the assertion made to fail
on any growing pop) failed four of the runs with that assertion, so the bench
does evaluate it.

Parity ECO tests
----------------

The parity ECO has its own directed testbench, ``parity_tb``, which drives
``flaxen_bvh`` through its ports with the same L2 model and ring host as the
top-level testbench. Each run builds one case with one error injected into a
stored node word and checks that the error is reported as the Parity ECO
chapter states, or that it is not detected where the chapter says so.
``tests/parity/run.sh OUTPUT_DIR RTL_DIR [LANE_NETLIST]`` compiles it with
Verilator against an RTL folder (the patched copy ``build/eco/rtl``, or
``rtl`` for the frozen design), with the four lanes taken from a lane
netlist when one is given. It runs every case and the twelve runs of the
top-level testbench, prints one ``PASS`` or ``FAIL`` line each and a
summary, and exits non-zero on any failure.

Injection
~~~~~~~~~

The SRAM model ``tb/models/fakeram_256x128.v`` holds an injection hook that
is compiled only with the define ``PARITY_FLIP``. The sign-off tool and the
top-level testbench never set it, so for them the model is unchanged. With
the define, every instance enters its hierarchical path in the package
``fakeram_flip``, and the testbench picks the node SRAM of a lane by the
instance names ``u_laneL`` and ``u_nodeS``, which the lane netlist keeps too.
The testbench then names a word and the write of that word after which it is
stored with the chosen bits inverted. The first write of a word is the
first-arrival record and the second is the node record, so a flip on the
first write reaches the partner read of refit and a flip on the second
reaches the pack reads. The model logs the edge of every read of the flipped
word until the word is written again, and every write and read of the eight
node SRAMs.

Checks
~~~~~~

Edge 0 is the edge at which the model logs the first read of the flipped
word. The testbench sees the lane's ``ctl_error`` port, the spine's register
of that lane's error (``error_q`` of the spine's lane port), the register
file's access strobe and the ring.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - read
     - The first read of the flipped word lies in refit for a flip of the
       first-arrival word and in pack for a flip of the node record.
   * - lane error
     - ``ctl_error`` of the flipped lane is set at edge 2, and no other lane's
       is set.
   * - spine
     - The spine's register of that lane's error is set at edge 3.
   * - record
     - For a pack read, ``xo_`` channel 0 of the lane carries the flipped
       record in the cycle before ``ctl_error`` rises.
   * - STATUS
     - A ``STATUS`` read whose access reaches the register file after edge 4
       shows ``box_error`` set, or clear where a lane already held its error
       and ``STATUS`` was cleared before the read.
   * - not detected
     - No lane's ``ctl_error`` rises in the build, and ``STATUS.box_error``
       stays clear.
   * - result unchanged
     - The build ends, its tree equals the case's expected image, and
       ``STATUS.box_error`` is as expected. The same build then runs again
       without the flip and must take the same ``BUILD_CYCLES``, start with
       the lane's ``ctl_error`` still set, end its load with it clear and end
       with ``box_error`` clear.
   * - result not defined
     - After the checks above the build is ended by a core reset, and the
       same case is built again without the flip. It must pass the tree check
       with no lane error.
   * - writes
     - In a build without a flip, every node SRAM write stores the odd parity
       of bits 99:0 in bits 103:100 and zero in bits 127:104, every internal
       node's word is written exactly twice, no word above ``count - 2`` is
       written, and the word of every node after refit equals the model's
       ``word`` line.

Cases
~~~~~

Node numbers are internal node indices. A node lies in lane ``p >> 9``, node
SRAM ``p & 1``, at address ``(p & 511) >> 1``. The nodes of the refit cases
were chosen from the node SRAM reads of a build without a flip, so that the
second arrival reads the SRAM, except in ``refit_forwarded``, where the two
leaves of node 0 arrive one cycle apart and the second takes the forwarding
table.

.. list-table::
   :header-rows: 1

   * - case
     - build
     - node
     - bits
     - flipped word
     - expected
   * - ``pack_field0`` to ``pack_field3``
     - ``pairs_16``, ``chain_31``
     - 4, 9, 12, 17
     - 5, 33, 61, 97
     - node record
     - detected, not defined
   * - ``pack_parity``
     - ``pairs_16``
     - 3
     - 101
     - node record
     - detected, unchanged
   * - ``pack_double``
     - ``pairs_16``
     - 6
     - 3 and 7
     - node record
     - not detected
   * - ``pack_spare``
     - ``pairs_16``
     - 5
     - 110
     - node record
     - not detected, unchanged
   * - ``refit_field0`` to ``refit_field3``
     - ``chain_31``
     - 8, 21, 14, 27
     - 14, 45, 70, 88
     - first-arrival record
     - detected, not defined
   * - ``refit_parity``
     - ``chain_31``
     - 11
     - 103
     - first-arrival record
     - detected, unchanged
   * - ``refit_double``
     - ``chain_31``
     - 19
     - 60 and 102
     - first-arrival record
     - not detected
   * - ``refit_forwarded``
     - ``chain_31``
     - 0
     - 2
     - first-arrival record, never read
     - not detected, unchanged
   * - ``prior_error``
     - ``nonfinite_64``
     - 20
     - 100
     - node record
     - every lane holds a box error, ``STATUS`` is cleared after the load and
       stays clear
   * - ``prior_error_lane1``
     - ``nonfinite_lane1_64``
     - 20
     - 100
     - node record
     - lane 1 alone holds a box error, lane 0 raises its error at edge 2 and
       ``STATUS`` stays clear after its clear
   * - ``lane1_pack``, ``lane2_pack``, ``lane3_pack``
     - ``random_2048_a``
     - 700, 1101, 1800
     - 30, 102, 90
     - node record
     - detected; the parity bit 102 leaves the result unchanged
   * - ``lane1_refit``, ``lane2_refit``, ``lane3_refit``
     - ``random_2048_a``
     - 519, 1535, 1545
     - 80, 1, 52
     - first-arrival record
     - detected, not defined
   * - ``writes_pairs_16``, ``writes_random_2048_a``
     - the named case
     - none
     - none
     - none
     - the writes rule

``nonfinite_lane1_64`` is ``nonfinite_64`` with only box 17 non-finite. It
is written by ``tests/parity/make_cases.py`` into the output folder of each
run of the script and is not kept in ``tests/cases``.

A frozen design does not raise the error, so against ``rtl`` the script must
fail. There every case that expects a detection fails with ``no error``, the
two writes cases fail on bits 103:100, and the cases that expect no
detection and the twelve runs pass.

In the ECO's sign-off, ``parity_tb`` is an extra testbench of the lane with
the twelve short cases (``pack_field0`` to ``pack_field3``,
``refit_field0`` to ``refit_field3``, ``pack_parity``, ``pack_double``,
``refit_forwarded`` and ``prior_error``), compiled with ``PARITY_FLIP``. It
counts for coverage and mutants there, and it reaches the checker's failure
path, which no run of the top-level testbench reaches. The sign-off tool
repeats only the top-level testbench on the netlists, so the netlist runs of
the cases come from the script with a netlist.

Limits
~~~~~~

* The edge at which ``STATUS.box_error`` is set (edge 4) lies inside the
  register file and is not observed. The testbench checks that a ``STATUS``
  read taken after it shows the bit, and the spine's register at edge 3.
* The lane's own sticky bit (edge 1) is not observed, since it has no port.
* Every case starts from a power-on reset and builds one case. A flip at a
  chosen time, and a flip of a word that is never written, are not made.
* The testbench reaches inside ``dut`` for the lane ports, the spine's
  lane-error registers and the register file's access strobe.
* The hook and the testbench need Verilator. Icarus 13 does not take the
  hook's queues of structures.

Known weaknesses
----------------

* Before ``comb_2048``, the top's mutant score was under the bar: 25 of 30
  over all modules against 26, and 19 of 20 in control logic against 14, on
  the draw that the clock gate RTL of commit ``eb15ecb`` gave. The figures
  are from ``signoff run --only mutants -j 3`` on the working tree of commit
  ``8cead06`` with the directed checks in the twelve runs. The CI run on
  ``dbf7f52`` gave 24 of 30 and 17 of 20 before these checks. The
  ``planar`` run now catches mutant 10 (``bundle_reserved`` of context 6
  stuck at 0, which lets that context take a growing node while its bundle
  is still reserved and moves the pack figure of ``planar_2048`` from 1,627
  to 1,621), 91 (lane 0's leaf valid stuck at 1 in the leaf decode of lane
  group 2, so ``far_leaf_1601`` never ends) and 102 (a second arrival in one
  cycle written to neither bank of lane 2's crossbar queue, so
  ``straddle_1700`` never ends). The survivors were 0, 14, 18, 27 and 29
  over all modules and 109 in control logic. None of them changed anything
  that the specification fixes at the ports in the cases of that run, for
  the reasons below, which were reasoned from the RTL and not proved. The
  tool's proof did not finish for any of them. ``signoff run --only mutants
  -j 3`` on the working tree of commit ``d7af036``, with the testbench
  unchanged, gave the same draw and figures (25 of 30 with mutant 27 kept,
  19 of 20 in control logic). The one mutant set aside in that run was 13,
  a scan enable of a refit write queue's clock gate.

  With ``comb_2048`` added, the ``equal`` run catches mutant 18. The same
  command on the working tree of commit ``09b3418`` with this case gave 27
  of 30 and 19 of 20. That run set aside 13, 27 and 31 (the stack SRAM's
  chip enable held at 1), and the survivors were 0, 14 and 29 over all
  modules and 109 in control logic. A run that keeps mutant 27 would count it
  in place of mutant 32, which is caught, and give 26 of 30, so the score
  meets the bar in either case (counted from this run's verdicts, not run). The tool reports that nothing fails under
  the pending row of the top's mutant score any more.

* Checks on internal signals cannot answer these survivors. The sign-off
  tool's testbench rules keep the testbench to the ports of ``dut``, and the
  tool repeats every run on the synthesized and final netlists, which are
  flat, so a hierarchical reference to a unit's register would not elaborate
  there. The twelve runs are also the most that the tool takes, so a new
  directed case has to join one of them.

* Mutant 27 holds ``pack_phase`` at 1 where it qualifies the packer's write
  valid into the fabric interface. On earlier draws, runs 27 and 31 set it
  aside by the rule for mutants that show only in scan mode, and run 30 kept
  it. Since the phase flags became registers, the analysis stops at its fixed
  CPU limits (20 s for the proof, 101 s for the scan-mode rule, both logs
  empty) in every run, also with the machine quiet (run 38) and with a
  larger ``patience`` (8 and 16, run 39). The packer's write valid is low
  whenever its clock is gated off outside the pack phase, and a core reset
  clears it on the edge that clears ``pack_phase``, so no functional test
  can catch this mutant. The analysis is still not repeatable: the CI run
  on a clean clone of commit ``92fab42`` kept it (25 of 30), and the one on
  commit ``a771da6``, with the same RTL and benches, set it aside (26 of
  30). The top's score therefore reaches the bar in some runs only.

* Mutant 29 sets bit 4 of the prefix scan's digit count at a clear, so
  ``done`` comes after 48 digits in place of 64. The histogram phase ends
  only when ``done`` and every lane's idle flag are set, and a lane's sort
  bank is not idle while it sends its 64 counts, so the phase cannot end
  between the 48th and the 64th digit. The offsets come from the running
  sum, which the mutant leaves alone, and ``done`` stays set while the count
  wraps. No input of any build can therefore show the change at a port.

* Mutants 14 and 0 change no output. Mutant 14 lets the ring port load its
  command and address register from a byte that arrives in a ring reset.
  The reset still holds the frame state, and the first command byte after
  the reset loads the register again in the cycle that starts the frame,
  before the request rises, so the core never samples the stray value. The
  ``ring_reset`` run sends such bytes. Mutant 0 inverts the top bit of a
  snapping offset on its hold path, which is clocked only while the lane is
  in reset, and every build loads the offset from its header before the
  first box.

* Mutant 18 inverts room flag 3 (reservation 4, size class 5 and above) in
  the cycle after a growing continuation by context 14 (lane group 3).
  Growing pops stop in that cycle, since the group that continued still
  counts as waiting, so the flag is read only by a continuation candidate of
  another group whose child has size class 5 or more. Where the flag is
  read, the tree stays the same: a refused continuation pushes the child on
  its lane list instead, and an allowed one lets ``D + R`` pass the limit of
  61 by a few entries for one node. Only the build's exact cycle count can
  therefore show the change. A probe in a scratch simulation (not part of
  the repository) saw context 14 continue with a growing child 33 times in
  the seven builds that have reference or pack figures and never with such
  a candidate in the next cycle, so those builds pass with the mutant.
  ``comb_2048`` (section Runs) was shaped to reach the condition 8 times, and
  the ``equal`` run fails on it with the mutant (``BENCH FAIL: cycle 21236:
  comb_2048 took 6666 cycles, expected 6624``), both with the mutant applied
  by hand to a scratch copy of the RTL and in the sign-off tool's mutant
  run. The proof ``tests/rtl_change/load_room`` covers the room flags of
  every context.

  The packer does reach the stack limit in the testbench. An earlier probe
  of the accounting (scratch simulation, not part of the repository) saw
  ``D + R`` reach 61 or 62 in every 2,048-box case, with 138 to 437 cycles a
  build in which a room flag was low. The stack SRAM held at most 14 words
  with an ideal L2 (``equal_2048``) and 17 with single-cycle ready drops,
  and the sequential fallback was never taken. ``reserve_2048`` keeps the
  packer at the limit for 422 cycles with 312 growing continuations (73 for
  ``equal_2048``), and the limit refuses continuations in 13 of the 16
  contexts.

* Mutant 109 holds the reset away from the clock gate of lane list 0
  (``reset_active`` stuck at 0), so the list takes a core reset only when
  the packer enable is high in the cycle in which the reset arrives. A reset
  in mid-pack finds it high, because ``pack_phase`` and ``running`` fall on
  the same edge that resets the list. A reset while the gate is closed, and
  a power-on reset that finds it closed, leave the list as it was, which after a build is empty
  but for its top pointer. The start of the next pack phase opens the gate
  and clears the same registers before any of them is read. The
  ``core_reset`` run makes both kinds of core reset and passes with the
  mutant.

* The twelve runs do not reach the packer lane list's refill of the top
  entry: a variant of ``bvh_packer_list`` with the refill dropped from
  either the keep or the pop case of ``top_entry`` printed the same lines in
  all twelve runs (trial edits on the working tree that became commit ``f575a14``,
  not kept). The k-induction proof in ``tests/rtl_change/list_top`` covers
  those cases; the bench needs a stimulus that empties a lane list down to
  one entry while another is pushed.

* The ``core_reset`` run's checks of a ring write met by a core reset are
  looser than the outcome stated above (section Outcomes left open): where
  the write is answered done they expect ``SCRATCH`` to hold the written
  value, and in the four later writes they accept the written or the
  earlier value unless the first write was refused and cleared ``SCRATCH``.
  A design that left a non-zero ``SCRATCH`` after such a reset would pass
  them. This was found by reading the testbench against the plan, not by a
  run.
