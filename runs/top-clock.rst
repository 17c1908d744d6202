Top clock tree: first runs on the placed top
============================================

Runs 28 and 29 built the top's clock tree on run 25's placement (commit
``fbb30ed``, 155,460 cells, slow-corner WNS -101.9 ps with ideal clocks).
Neither gave a clock tree database in the build folder: the stage's setup
repair made no progress and was stopped both times. Timing is at the slow
corner with propagated clocks and placement parasitics, 5% derates and 30 ps
of setup uncertainty.

Run 28: the stage through make
------------------------------

``make top THREADS=8`` ran ``flow/scripts/clock_tree.tcl`` twice:

.. list-table::
   :header-rows: 1

   * - constraints
     - after the tree, before repair
     - outcome
   * - ``fbb30ed``
     - 8,746 failing endpoints, WNS -819.2 ps on ``scan_in[20]`` into the
       ring port's ``request_data``
     - no repair iteration finished in 18 minutes; stopped
   * - ``885a6da`` (ring scan chain on ``ring_clk``)
     - 8,745 failing endpoints, WNS -387.5 ps at ``u_packer_gate.u_icg/ENA``
     - no repair iteration finished in 22 minutes; stopped

The first start point was a constraint error: the ring domain's scan chain
was timed against ``clk``. Commit ``885a6da`` times it against ``ring_clk``.

Run 29: the tree without repair (scratch)
-----------------------------------------

The same script with its repair lines removed ran on the same placement into
a scratch folder (6 threads, 20 minutes). Its tree, read at the slow corner:

.. list-table::
   :header-rows: 1

   * - point
     - clock arrival (ps)
   * - register tree, mean (the balance step's figure)
     - 1,016.7
   * - lane registers (pin arrival plus the lane's 449.2 ps insertion)
     - 1,008.3, after 17 delay buffers at the clock port
   * - ``u_packer_gate`` (gates the packer's clock by the pack phase)
     - 551.8
   * - ``u_packer.u_pack_gate`` (the packer's own gate, behind it)
     - 659.8
   * - ``u_crossbar_gate``
     - 828.8
   * - ``u_prefix_gate``
     - 1,157.7

The tree builder balanced the ungated registers against the gated branches
by a chain of 23 ``BUFx12`` buffers (``delaybuf_126_clk`` to
``delaybuf_148_clk``, about 560 ps) ahead of the register tree. The coarse
clock gates therefore take their clock about 450 to 600 ps before the
registers that launch their enables. The worst gate check shows it: the
enable ``pack_phase`` leaves ``u_control.phase`` at 1,168 ps, passes its
decode and 300 ps of placement buffers across the spine, and reaches the gate
at 1,785 ps against a required 1,431 ps (-354.1 ps).

Failing endpoints, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
   * - inside the packer
     - 5,651
     - -166.5
   * - crossbar queues into the packer
     - 873
     - -197.8
   * - clock gate enables
     - 78
     - -354.1
   * - to or from the lane ports
     - 222
     - -157.1
   * - other
     - 1,487
     - -497.2
   * - total
     - 8,311
     - -497.2

The worst of the "other" group was a second constraint error: ``rst_n`` into
the core reset synchroniser at -497.2 ps, because its input delay carried the
reference register's 1.17 ns of latency while its ``set_max_delay`` bound
ignores clock latency. Commit ``6934597`` takes both reset ports at the clock
edge; on the same database that path then reads +739.4 ps, and the ring scan
chain's ports +3,147.7 ps.

What the top's clock needs
--------------------------

The tree is about twice the insertion that the placement stage assumed, and
most of it is balance delay for the gated branches, not distance. The placed
top's -101.9 ps becomes -166 ps inside the packer once the tree stands. The
next changes, none of them made:

* registered enables for the coarse gates (``pack_phase`` and the other
  phase decodes), placed next to each gate, so that an enable is a
  flip-flop's output and a short wire;
* no gate behind a gate on the packer's clock (``u_packer_gate`` and
  ``u_pack_gate`` both gate it), so that the gated branches and the
  register tree need less balance delay;
* setup repair at the tree bounded in passes for the top, which needs a
  setting that the lane's stage does not read, so that the lane's stages and
  views stay as built.

Run 33: the tree on registered phase flags
------------------------------------------

Commit ``9e7300e`` (registered phase flags) was placed in run 32 and taken
through the clock stage by ``make`` with 8 threads. The top now repairs only
slews and hold after the tree (``routed_setup_repair`` is empty in its
settings), so the stage ended in 62 minutes, most of them in hold repair::

  cells 179392
  buffers 44512
  utilisation_pct 86.0
  slow_setup_wns_ps -334.3
  slow_setup_tns_ps -825717.6
  slow_hold_wns_ps -109.7
  fast_hold_wns_ps -113.4
  slow_clock_mean_ps 917.4
  fast_clock_mean_ps 534.4

Hold repair found 17,455 endpoints at -159.5 ps and inserted 21,406 buffers,
and stopped at -113.4 ps (RSZ-0064). Registers sit at 917.4 ps at the slow
corner (1,016.7 ps in run 29). The phase-flag gate enables no longer fail: of
the 91 failing gate enables, the worst are the fine gates. A scratch report
of the stage's database groups the failing endpoints:

.. list-table::
   :header-rows: 1

   * - setup (slow corner)
     - endpoints
     - worst (ps)
   * - gate enables (``u_stage_gate``, the contexts' ``u_parent_gate``,
       the fabric's request gates)
     - 91
     - -343.8
   * - packer registers
     - 9,444
     - -205.5
   * - lane ports (``g_port``)
     - 489
     - -173.0
   * - output buffer SRAMs (``u_obuf0``, ``u_obuf1``)
     - 276
     - -215.1
   * - other
     - 67
     - -105.9

.. list-table::
   :header-rows: 1

   * - hold (fast corner, after repair)
     - endpoints
     - worst (ps)
   * - from input ports (``l2_rsp_*``)
     - 529
     - -172.4
   * - to or from the lanes' pins
     - 2,478
     - -127.9
   * - lane ports (``g_port``)
     - 505
     - -127.3
   * - fabric, packer and other registers
     - 3,476
     - -111.2

A fine gate takes its enable from the response decode in the same cycle
(``origin_write`` for a context's parent gate), and its clock pin sits
ahead of the registers by its own subtree, some 400 ps here, so the enable
has about 600 ps in place of a cycle. The ungated registers (``clk_regs``)
hang behind a chain of 20 balance buffers (``delaybuf_114`` to
``delaybuf_133``), which puts the fabric's input registers about 140 ps
after the mean arrival that the input ports count from, at the fast corner;
the input ports' hold misses follow from that. The lane branches were
balanced at the slow corner only, and the lanes' pins miss hold at the fast
one.

A scratch trial of the tree builder's ``-balance_levels`` on the same placed
database built the same tree: this build reports the option as obsolete
(CTS-0132), and the fabric's input registers read the same -137.2 ps of hold
before repair. The gates and the balance chain are the next work, not an
option of the tree builder: fine gates whose enables come from the response
decode turned into load enables or fed from registers, and the balance of the
lane branches judged at both corners.

Run 34: global route on run 33's tree, stopped
----------------------------------------------

The global-route stage started from run 33's database. Global routing
itself took a minute and left no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              855191        460706           53.87%             0 /  0 /  0
  M3             1477900        910976           61.64%             0 /  0 /  0
  M4             1358023        581898           42.85%             0 /  0 /  0
  M5             1342877        689180           51.32%             0 /  0 /  0
  M6              998416        206798           20.71%             0 /  0 /  0
  M7             1002204        301910           30.12%             0 /  0 /  0
  Total          7034611       3151468           44.80%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2195551 um

Hold repair on the routed estimates then found 9,307 endpoints at -133.1 ps.
After 47 minutes and five legalisation rounds it had added 1,679 cells and
was still running. Setup stood at -334 ps with 10,367 failing endpoints, so
the run was stopped ahead of detailed routing: the misses come from the
tree's structure and not from wires. The top has no routed database yet.

The project's clock report on run 33's database (``make clock-report
CLOCK_STAGE=4_cts``, placement estimates) gives the lane branches and the
registers, in ps:

.. list-table::
   :header-rows: 1

   * - pins
     - slow mean
     - slow min to max
     - fast mean
     - fast min to max
   * - top registers (23,389)
     - 1,032.9
     - 964.1 to 1,130.4
     - 666.2
     - 618.0 to 762.5
   * - top SRAMs (3)
     - 1,012.4
     - 970.1 to 1,037.0
     - 667.5
     - 620.4 to 704.0
   * - lane clock pins (4)
     - 552.4 to 554.0
     -
     - 372.2 to 373.7
     -
   * - lane registers (pin plus the lane's insertion)
     - 1,002.3
     - 1,001.6 to 1,003.2
     - 622.2
     - 621.5 to 623.0

The four lane branches are equal within 1.6 ps (DR-11). The lanes' registers
sit 30.6 ps ahead of the top's mean at the slow corner and 44.0 ps at the
fast one: the balance chain was sized on the arrivals before hold repair,
and the top's registers spread over 166 ps.

Run 37: clock gates without nesting (scratch)
---------------------------------------------

A scratch branch removed the gate nesting at the top: every gate takes the
ungated clock, with the enclosing gates' enables (each with its reset term)
folded into its own, and ``u_packer_gate`` is gone (129 gates in place of
130). The bench prints the same figures, four-state and the proofs pass, a
structural check finds no gate behind another (and 114 on ``9e7300e``), and a
trace of the 117 changed gated clocks in all twelve bench runs matched the
nested design's cycle for cycle. Synthesis gave 149,082 cells. It was placed
as in run 32 and taken through the clock stage without any repair, in a
scratch folder with 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - nested (runs 32 and 33)
     - without nesting (run 37)
   * - placed slow WNS (ps)
     - -72.0
     - -171.4
   * - placed slow TNS (ns)
     - -148.0
     - -644.3
   * - register mean before the lane balance, slow (ps)
     - 890.4
     - 649.1
   * - lane balance
     - delay buffers ahead of the lanes
     - 8 delay buffers ahead of the registers, at 776.5 ps
   * - setup after the tree, before repair (ps)
     - -334.3 after hold repair
     - -484.2, TNS -1,088.7 ns
   * - hold after the tree, before repair (ps)
     - -159.5
     - -85.7

The tree is about 240 ps shorter and hold before repair is half as bad, but
the fine gates' enables miss by more: ``u_stage_gate`` at -484.2 ps and the
contexts' parent gates at -347 to -369 ps, since the packer's open flag is
now in each of their enables. The placed figures differ mostly in the list
and context paths, not in the gates, which shows how far placement of this
spine moves between two netlists of nearly equal logic. The branch
(``wip/clock-gates``) is kept out of the RTL until the fine gates' enables
are mended with it.

Run 41: clock gates split by location (scratch)
-----------------------------------------------

A scratch stage split every clock gate with more than 24 clock pins on its
output into copies before the tree: the pins were cut into groups by
halving each group's bounding box at the median along its longer side, and
each group got a copy of the gate at its centre, on the gate's own clock,
enable and scan-enable nets, inner gates first. It ran on run 32's placed
top (gates nested) and on run 37's (gates without nesting), each with 7
threads in a scratch folder, through the tree, the lane balance and slew
repair, without hold or setup repair:

.. list-table::
   :header-rows: 1

   * - figure
     - nested
     - without nesting
   * - gates split, copies added
     - 129, 1,605
     - 128, 1,298
   * - register mean, slow (ps)
     - 926.0
     - 915.2
   * - slow setup WNS (ps), TNS (ns)
     - -541.4, -1,328.8
     - -503.9, -1,427.2
   * - fast hold WNS (ps)
     - -189.4
     - -117.8

Both are worse than without copies (-334.3 ps in run 33, -484.2 ps in run
37). The worst paths show why: the copy of ``u_stage_gate`` nearest its
launch register still takes its clock at 682.7 ps against 1,053.9 ps at
``u_fabric.l2_req_valid``. Below each copy the tree builder puts a root
buffer and two leaf buffers even for 13 pins, so a copy sits about as far
ahead of its registers as the whole gate did; the launch register lies at
the late end of a register spread of about 200 ps; and the enable, which
now reaches up to 20 copies across the gate's old spread, gains a chain of
wire and slew buffers (about 750 ps from ``u_control.start`` to the
collect gate's copies). The gate's lead over its registers comes from the
tree builder's structure below a gate and from the register spread, not
from one gate driving many pins, so the copies were not taken into the
flow. The enables themselves have to come from registers or from less
logic.

Run 46: the tree on the placement of run 46
-------------------------------------------

``make`` took run 46's placed top on through the clock stage and global
routing with 8 threads (79 and 7.5 minutes; no overflow, and 35 buffers in 46
nets at global route with the scan enable freed of its case analysis; which
of them lie on the scan-enable tree was not read). The balance step of the top's clock
stage moved the top's registers as follows::

  clock balance: registers 989.4 ps, lane registers 773.3 ps, offset 216.0 ps, 15.0 ps a buffer
  clock balance: registers 986.8 ps, lane registers 1110.1 ps, offset -123.3 ps, 24.2 ps a buffer
  clock balance: registers 1088.8 ps, lane registers 1031.8 ps, offset 57.0 ps, 36.1 ps a buffer
  clock balance: registers 1088.8 ps, lane registers 1055.9 ps, offset 32.8 ps, 24.1 ps a buffer
  clock balance: registers 1088.8 ps, lane registers 1080.1 ps, offset 8.7 ps, 24.1 ps a buffer
  clock balance: 21 delay buffers

The first chain overshot the lanes by 123 ps, and the top's registers were
then delayed by 100 ps to meet them, so the whole tree ends about 170 ps
later than run 33's (register mean 1,091.2 ps at SS against 917.4 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ns)
     - hold WNS at FF (ps)
     - register mean at SS (ps)
   * - clock tree, run 33
     - -334.3
     - -825.7
     - -113.4
     - 917.4
   * - clock tree, run 46
     - -602.2
     - -703.5
     - -126.4
     - 1,091.2
   * - global route, run 46
     - -593.2
     - -789.3
     - -122.1
     - 1,132.8

The worst endpoint is the enable of the packer's own coarse gate::

  Startpoint: u_control.pack_phase$_SDFFE_PN0P_
  Endpoint: u_packer.u_pack_gate.u_icg
                       1205.98 1205.98   clock network delay (propagated)
     55   43.03   98.96  118.83 1714.77 v place46307/Y (BUFx5_ASAP7_75t_L)
                               2042.00   data arrival time
                        572.86 1572.86   clock network delay (propagated)
                               -593.22   slack (VIOLATED)

The gate takes its clock 633 ps before the flag's register, since the gate
hangs near the root and the balance delay lies in front of the registers,
and the flag reaches the gate through a placement buffer tree of 55 to 63
loads a stage. Next come the output buffer SRAM's address pins at -370 ps,
whose clock arrives ahead of the registers that drive them. The run was
stopped before detailed routing: it is 260 ps worse than the routed top of
run 42, which stays the best routed database. Both findings belong to the
top's clock structure: the balance delay belongs ahead of the gates and the
SRAMs as well, and a gate's enable wants a register beside the gate.

Run 48: the balance step that does not overshoot
-------------------------------------------------

The clock stage's balance step now grows its chain on the side that is early
at the first measurement and only there. It adds one buffer first to measure
the delay a buffer gives, then as many as the rest of the offset needs,
rounded down, and takes the newest buffers out again should a round pass the
balance. The stage was run in a scratch folder on run 46's placed top with 4
threads, with the stage's own script less its repair steps (no slew, hold or
setup repair), so that the tree itself is seen::

  clock balance: registers 989.4 ps, lane registers 773.3 ps, offset 216.0 ps
  clock balance: registers 986.8 ps, lane registers 796.6 ps, offset 190.3 ps
  clock balance: 25.8 ps a buffer
  clock balance: registers 986.8 ps, lane registers 965.3 ps, offset 21.5 ps
  clock balance: registers 986.8 ps, lane registers 989.4 ps, offset -2.6 ps
  clock balance: 9 delay buffers in front of the lanes, -2.6 ps left

The chain has 9 buffers in place of 21, all in front of the lanes, and the
top's registers stay at 986.6 ps mean at SS (run 46: 1,091.2 ps). Setup
after the unrepaired tree is -622.5 ps at SS and hold -128.2 ps at FF.

A gate report of the same database (each clock gate's clock arrival, its
registers' mean arrival and its enable's slack, at SS) shows what the tree is
made of. The tree is as deep as its deepest gated branch, and the balance
chain was never the cause: it lies ahead of the gates and SRAMs as well as
the registers, since the clock stage builds the whole top tree behind the
port net that the chain takes over (run 46's chain moved the gates by the
same 100 ps as the registers).

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - gate clock (ps)
     - registers' mean (ps)
     - enable slack (ps)
   * - ``u_packer_gate`` (top, ``pack_phase``)
     - one gate
     - 354.2
     - -
     - -239.2
   * - ``u_packer.u_pack_gate`` behind it
     - 5,872 and 87 gates
     - 480.7
     - 1,003.7
     - -622.5
   * - ``u_packer.u_assembler.u_stage_gate``
     - 441
     - 772.6
     - 973.6
     - -432.6
   * - ``u_packer.g_collect[0].u_collect.u_gate``
     - 427
     - 734.8
     - 925.9
     - -346.1
   * - ``u_fabric.u_request_data_gate``
     - 373
     - 874.5
     - 1,005.2
     - -290.1
   * - 64 context slot gates (mean)
     - 100 each
     - 837.4
     - 977.5
     - -115.2 (worst -214.4)
   * - 16 context parent gates (mean)
     - 72 each
     - 884.4
     - 991.9
     - -217.5 (worst -307.4)
   * - 25 crossbar queue gates (mean)
     - 124 each
     - 838.7
     - 974.5
     - +207.4 (worst -21.7)

Of 130 gates, 94 miss. Two gates stand in series in front of the packer's
5,872 registers and the contexts' gates, so the packer's branch is some
650 ps deep below its first gate and the rest of the tree is padded to it.
The coarse gates with several hundred registers lose 200 to 520 ps of
subtree, and the worst enable, ``running || start || done`` with the reset,
reaches ``u_pack_gate`` through the reset's own buffer tree (loads of 55 to
63 a stage) with a slew of 219 ps at the pin, so the gate's setup time alone
is 129 ps. The fix is in the RTL's gating: no register behind two gates, the
coarse gates cloned per sub-unit so that each drives a few hundred registers
at most, and the fine gates fed from the unit's clock with the coarse
condition in their enable.

Run 50: the committed flow on the top, through global routing
--------------------------------------------------------------

``make top`` with 8 threads on commit ``30c5c7a`` (RTL of ``1473a94``; the
new pin order, the grid with two M8 and M9 straps a rail, the balance step of
run 48 and the clock buffers named apart from their nets). The lane's views
were byte-identical after run 49, so synthesis stood and the top was redone
from its floorplan.

Placement with three repair rounds read -57.7 ps (TNS -49.9 ns, 155,691
cells, 11.3% SLVT), against run 46's -73.3 ps on the same RTL. The balance
step needed 6 buffers in front of the lanes and left 8.7 ps::

  clock balance: registers 919.5 ps, lane registers 764.6 ps, offset 155.0 ps
  clock balance: registers 916.9 ps, lane registers 787.7 ps, offset 129.2 ps
  clock balance: 25.7 ps a buffer
  clock balance: registers 916.9 ps, lane registers 908.2 ps, offset 8.7 ps
  clock balance: 6 delay buffers in front of the lanes, 8.7 ps left

Hold repair at the tree found 18,194 endpoints at -157.9 ps and inserted 3,300
buffers before it stopped (RSZ-0064, unable to repair all hold checks within
the margin); the stage took 108 minutes. Global routing took 7 minutes with
no overflow (45.3% of the resource) and repaired 35 slew violations with 25
buffers, the scan enable freed of its case analysis.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ns)
     - hold WNS at FF (ps)
     - register mean at SS (ps)
   * - clock tree, run 46
     - -602.2
     - -703.5
     - -126.4
     - 1,091.2
   * - clock tree, run 50
     - -381.8
     - -510.3
     - -116.7
     - 916.7
   * - global route, run 50
     - -382.1
     - -722.9
     - -126.9
     - 933.6

The worst endpoints after global routing are the address pins of the output
buffer SRAM ``u_obuf1`` (-382.1 ps) and the assembler's stage gate. The
SRAM's clock buffer found no tree net near its target::

  clock: u_obuf1.u_ram at 442.4 ps against 515.3

so the SRAM takes its clock 73 ps early at FF and about 150 ps early at SS,
which its address paths lose. The gates are the structure that run 48
describes.

Run 51: no register behind two gates (scratch)
----------------------------------------------

The clock gating was restructured in the RTL (a working copy, not yet
committed when this ran): every fine gate takes the unit's clock ahead of any
gate with the coarse condition in its enable, so no register stands behind
two gates, and the coarse gates are cloned per sub-unit (160 gates in place of
130; the largest, a lane list's, has 563 registers). Synthesis gave a cell
area of 21,685 um2 against 21,546 um2. In a scratch folder the top was
placed with one repair round and given the clock stage without its repair
steps, as in run 48, with 5 threads.

Placement read -60.7 ps (TNS -113.5 ns; run 46 read -139.1 ps after its
first round). The tree's registers came in at 583 ps, so the balance step
now delays the top's registers to the lanes::

  clock balance: registers 583.4 ps, lane registers 710.1 ps, offset -126.7 ps
  clock balance: 4 delay buffers in front of the registers, 3.0 ps left

.. list-table::
   :header-rows: 1

   * - unrepaired tree
     - run 48
     - run 51
   * - setup WNS at SS (ps)
     - -622.5
     - -252.6
   * - hold WNS at FF (ps)
     - -128.2
     - -76.2
   * - register mean at SS (ps)
     - 986.6
     - 696.6
   * - gates that miss
     - 94 of 130
     - 80 of 160
   * - context slot gates, mean enable slack (ps)
     - -115.2
     - -30.1
   * - context parent gates, mean (worst) enable slack (ps)
     - -217.5 (-307.4)
     - -156.0 (-252.6)

The packer's coarse gate no longer leads: the worst gates are now the
contexts' parent gates, whose enable ``origin_write`` comes from the same
cycle's response decode (-252.6 ps), and the fabric's request gates
(-209.4 ps), whose enable is ``l2_req_ready`` by the plan's stated exception.
These need enables from registers beside the gates, or the response decode a
cycle earlier, which is the next change.

Detailed routing of run 50 was killed by the kernel's out-of-memory handler
after its 17th guide-tile iteration, 75 minutes in, with 27.7 GB resident,
while a 12 GB lane ECO run and the CI's sign-off runs shared the machine's
47 GB::

  [INFO DRT-0195] Start 18th guides tiles iteration.
  Killed

It was not restarted: the RTL with no register behind two gates
(``eb15ecb``) had landed by then, so the next routed top comes from that
RTL. A top's detailed routing needs about 28 GB and must not share the
machine with another large run.

Run 53: the gate enable RTL through placement, and its tree (scratch)
----------------------------------------------------------------------

``make top`` with 8 threads on commit ``711d318`` (RTL of ``10b7434``: the
contexts' parent boxes load under their unit gate, the request data behind
eight gates on the ready term) synthesised 151,585 cells and placed them in
61 minutes with three repair rounds::

  round 1  final | ... |  -111.857 | ... | u_packer.g_context\[10\].g_present.u_context.index\[1\]\[3\]$_DFFE_PP_/D
  round 2  final | ... |   -86.706 | ... | u_packer.g_list\[2\].u_list.entry\[8\]\[1\]$_DFFE_PP_/D
  round 3  final | ... |   -71.954 | ... | u_packer.g_context\[8\].g_present.u_context.index\[1\]\[10\]$_DFFE_PP_/D

The placed summary reads -67.8 ps (TNS -118.6 ns, 160,585 cells, 12.6%
SLVT), against -57.7 ps for run 50 on the RTL before the change. The clock
stage then stopped at once on a fault in the new SRAM delay step, which
reused the variable ``root`` that the lane branch step goes on to use
(commit ``584b8d5`` mends it). Since every top stage hashes the clock
script, ``make top`` would place the top again; the fixed clock stage was
instead run by hand with the same command and 8 threads on a copy of this
placement, in a scratch folder, with nothing else changed.

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 50
     - run 53 (scratch)
   * - setup WNS at SS (ps)
     - -381.8
     - -323.5
   * - hold WNS at FF (ps)
     - -126.9 (after global routing)
     - -64.4
   * - registers' mean arrival at SS (ps)
     - 916.7
     - 688.2
   * - hold buffers
     - 3,300 (stopped, RSZ-0064)
     - 18,499 (stopped, RSZ-0064)

The SRAM clock buffers found nets near their targets this time (``u_obuf1``
at 324.9 ps against 325.5 at FF), so the new delay step added nothing; the
stack SRAM stands 57 ps late. The balance chain holds 3 buffers, 10.5 ps
from the lanes. The worst endpoints::

  u_packer.u_assembler.u_stage_gate.u_icg/ENA        -323.50
  u_packer.g_collect[2].u_collect.u_gate.u_icg/ENA   -189.13
  u_packer.bundle_write[12]$_SDFF_PP0_/D             -179.90
  u_fabric.g_data_slice[5].u_gate.u_icg/ENA          -177.39
  u_packer.u_load.growing_flight[4]$_SDFFE_PP0P_/D   -174.49

The parent gates are gone from the list, but the tree builder balances the
registers behind each gate to the ungated registers, so every gate still
takes its clock well ahead of its registers: the request data gates at
about 467 ps for registers at about 690 ps, a lead of some 220 ps for 64
registers, where the gate's own subtree needs one or two buffers. A gate's
enable therefore still loses the whole depth of the tree below the gate's
tap, not its own subtree. The next step is a tree that takes each gate as a
sink at the registers' arrival less its own subtree, so that the gated
registers come out late by no more than that subtree, and hold repair that
is not swamped (17,208 endpoints before repair). No global or detailed
routing was run on this tree.

Run 53's tree, read again
-------------------------

A script of its own (not committed; it reads the database and prints) read
run 53's scratch tree at the slow corner with placement parasitics: for each
of its 149 clock gates the registers behind it, the gate's clock arrival, the
registers' mean arrival and the enable's slack; and the clock arrival of
every one of the 23,516 flops. A second read counted the loads of the
18,499 hold buffers by cell pin.

* The registers are balanced: 22,741 of 23,516 flops take the clock between
  725 and 850 ps, the ring's 127 at about 360 ps, and none later than 925.
* Every gate leads its registers by its own subtree, since the registers of
  one gate are spread over 70 to 110 um by 100 to 240 um. By register count
  (the ring's answer gate, on ``ring_clk``, left out):

  .. list-table::
     :header-rows: 1

     * - registers behind the gate
       - gates
       - lead: least, median, most (ps)
     * - up to 32
       - 11
       - 75, 82, 106
     * - 33 to 64
       - 9
       - 92, 95, 107
     * - 65 to 128
       - 91
       - 92, 134, 154
     * - 129 to 300
       - 23
       - 137, 210, 246
     * - more
       - 14
       - 136, 170, 220

* The worst enables lose that lead on paths that placement left slow,
  because with ideal clocks they seemed to have the whole cycle: the
  assembler's stage gate (441 registers, lead 202 ps) takes its enable
  through three placement buffers of 230 ps on a long wire and ends in a
  176 ps slew at the gate, which also raises the gate's setup time to 91 ps;
  a collect gate's enable from ``u_control.pack_phase`` passes a ``BUFx2``
  with a 197 ps slew.
* Of the 18,499 hold buffers, 14,393 drive scan inputs, 1,183 data inputs of
  flops and the rest logic inputs. The chains are stitched by location
  alone, so neighbours hang on different clock leaves, and a scan input's
  path of one wire sees the skew between two leaves.

Two changes follow (commit ``5f65cf2``), and the top's clock scripts are
now inputs of its stages from the clock tree on only:

* ``flow/flaxen_bvh/place.sdc``: the top's placement stages clock each gate
  early by the lead for its register count (80, 95, 135 and 190 ps, from the
  medians above), with its registers at the edge.
* ``flow/flaxen_bvh/scan_order.tcl``: once the tree stands, the top's own
  chains are stitched again, the flops of each clock leaf together and the
  leaves of one tree net together, in the same flops and lengths. Read on
  run 53's tree: 5,848, 5,847, 5,847, 5,847 and 127 flops on 717, 718, 880,
  881 and 12 leaves, so 3,203 links between two leaves where the chains as
  stitched had 18,287; 13,500 buffers of the old scan paths come out.

Run 58: the chains by clock leaf, on run 53's placement (scratch)
------------------------------------------------------------------

The clock stage of commit ``5f65cf2`` (``flow/scripts/clock_tree.tcl`` with
the new ``scan_order.tcl``, 6 threads) ran by hand on a copy of run 53's
placement in a scratch folder, in 33 minutes. The tree is the same as run
53's; the chains were stitched again as above, and 47 buffers of the old scan
paths came out (the placement's scan nets carry few; the 13,500 of the trial
read were run 53's hold buffers).

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 53 (scratch)
     - run 58 (scratch)
   * - hold endpoints before repair
     - 17,208
     - 3,332 (worst -91.7 ps, ``u_fabric.line_data[339]``)
   * - hold buffers
     - 18,499 (RSZ-0064)
     - 7,019 (RSZ-0064: within the 15 ps margin not everywhere, +2.1 ps
       at the worst endpoint)
   * - hold WNS at SS and FF (ps)
     - -78.8 and -64.4
     - 0.0 and 0.0
   * - cells, utilisation
     - 182,655, 86.1%
     - 172,608, 85.7%
   * - setup WNS at SS (ps), TNS (ns)
     - -323.5, -636.7
     - -322.2, -884.2

Hold is met at both corners with 11,480 fewer buffers. Setup is worse
inside the packer's contexts: ``follow_class[0]`` of context 6 reads
-244.7 ps (run 53's worst data input: -179.9), on a path that starts at a
crossbar queue flop whose output now also drives a long scan wire (19.9 fF,
256 ps slew, 166 ps for the flop). Commit ``5e005fc`` gives every link longer
than 10 um a BUFx2 beside its driving flop, so that functional loads keep
their own net; a read of run 53's tree puts 3,962 such buffers in.

Run 59: link buffers on the chains (scratch)
---------------------------------------------

The clock stage of commit ``5e005fc`` ran the same way on the same copy of
run 53's placement (6 threads, 34 minutes): 3,962 link buffers, 47 old scan
buffers removed.

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 53 (scratch)
     - run 58 (scratch)
     - run 59 (scratch)
   * - hold endpoints before repair
     - 17,208
     - 3,332
     - 3,396
   * - hold buffers
     - 18,499
     - 7,019
     - 7,142
   * - hold WNS at SS and FF (ps)
     - -78.8 and -64.4
     - 0.0 and 0.0
     - 0.0 and 0.0
   * - cells, utilisation
     - 182,655, 86.1%
     - 172,608, 85.7%
     - 175,728, 85.8%
   * - setup WNS at SS (ps), TNS (ns)
     - -323.5, -636.7
     - -322.2, -884.2
     - -322.2, -646.6
   * - worst context data input (ps)
     - -172.7 (``out_index[7]`` of context 5)
     - -244.7 (``follow_class[0]`` of context 6)
     - -176.1 (``follow_class[0]`` of context 6)

With the link buffers the setup figures are run 53's again, and hold is met
at both corners with 11,357 fewer hold buffers and 6,927 fewer cells. The
setup misses that remain are those of run 53's placement (the assembler's
stage gate at -322.2 ps, a collect gate at -191.4, the fabric's data gates at
-177.4, context and load registers at -174 to -179), which the placement with
the gates' lead is to mend. No global or detailed routing was run on this
tree.

Run 60: the top placed with the clock gates' lead
-------------------------------------------------

``make`` of ``build/flaxen_bvh/4_cts.odb`` with 8 threads on commit
``5f65cf2`` placed the top again with ``flow/flaxen_bvh/place.sdc`` (global
placement 15 minutes). Its repair rounds, read from the stage's log, with
each gate's lead in the timing:

.. list-table::
   :header-rows: 1

   * - round
     - WNS at start (ps)
     - WNS at end (ps)
     - violating endpoints at end
     - worst endpoint at end
   * - 1
     - -454.4
     - -125.2
     - 7,239
     - ``u_packer.g_context[8]...index[2][0]``
   * - 2
     - -133.0
     - -79.0
     - 6,001
     - ``u_fabric.g_data_slice[3].u_gate.u_icg/ENA``
   * - 3
     - -79.0
     - not reached
     -
     -

Against run 53 (-111.9 and -86.7 after rounds 1 and 2, with ideal clocks
and no lead), the gate enables now carry their lead and the placement still
comes out near: after two rounds the worst path is a fabric data gate's
enable from ``l2_req_ready``, with its 95 ps lead, and no longer the
packer's gates. The third round had printed no line after 36 minutes when
the run was stopped to land the session's work, so the stage wrote no
database and no summary, and the clock stage was not reached.

Run 61: the placement with the gates' lead through the tree
-----------------------------------------------------------

``make`` with 8 threads on commit ``0957e9c`` placed the top again with two
repair rounds. The placement repeated run 60's first two rounds to the
picosecond (-125.2 and then -79.0 ps, 6,001 endpoints), and the stage took
45 minutes:

.. code-block:: text

   cells 160310   flops 23664   buffers 22979   slvt_pct 11.2
   slow_setup_wns_ps -78.9   slow_setup_tns_ps -191684.4   fast_hold_wns_ps -34.7

The clock stage of that commit ran setup repair after the tree, bounded to
1,000 iterations. It started from -212.0 ps with 10,174 violating endpoints
and printed no iteration row in 35 minutes, so the run was stopped and the
setting removed again (commit ``00fdb97``). Since ``settings.tcl`` is an
input of every stage, the clock stage was then built with ``make -o
3_place.odb -o 3_place.stamp``, which kept this placement. The placement
stages do not read the setting that changed, but a clean build will place the
top again. The stage took 27.5 minutes:

.. code-block:: text

   scan order: chain 16, 5848 flops on 724 clock leaves, 723 leaf changes, 4805 before
   scan order: 22 repair buffers on the old scan paths removed, 3943 link buffers added
   clock balance: 3 delay buffers in front of the registers, 12.9 ps left
   [INFO RSZ-0046] Found 3124 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7290 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ns)
     - hold WNS SS / FF (ps)
     - cells
   * - placement (lead modelled, ideal clocks)
     - -78.9
     - -191.7
     - 0.0 / -34.7
     - 160,310
   * - clock tree, hold repaired
     - -212.1
     - -762.0
     - 0.0 / 0.0
     - 175,591
   * - global route (no repair)
     - -257.9
     - -967.3
     - -62.0 / -36.4
     - 175,695

Global routing has no overflow (51.5% of the resource, 2,492,668 um). The
tree misses its target of 30 ps from the placed figure by 103 ps, so the top
was not routed in detail.

A read of the built tree (scratch scripts on ``4_cts.odb``, not committed)
shows where the time goes:

* The worst path after the tree (the stage's own report) runs from a
  crossbar queue slot register clocked at 777.0 ps to a context register
  clocked at 602.3 ps, so that 174.7 ps of clock skew, less 33.1 ps of
  common path credit, comes on top of its data path.
* In the scratch read, whose arrivals also count the clock port's source
  latency, the register arrivals spread over 189 ps (700 to 889 ps), and
  22,744 of the 23,516 flops lie within 100 ps of each other.
* The tree builder's latency balancing put five delay buffers
  (``delaybuf_82_clk`` to ``delaybuf_86_clk``, 211 ps) in front of the
  branch that carries crossbar source 2's slot gates, whose subtrees are three
  levels deep, while the contexts' unit gates, four levels deep, have none.
  Source 2's slot registers then sit 25 to 60 ps after the other sources'.
* Within one delay-buffer branch the registers still spread by up to 160 ps
  (``delaybuf_86_clk``: 6,532 sinks over 157 ps), so the gated subtrees are
  not balanced against each other, only on average.
* Clock gate enables now miss by less than the data paths: the assembler's
  stage gate by 189.4 ps and a collect gate by 176.6 ps (run 59: 322.2 and
  191.4). The fabric's data gates lead their registers by 95 ps, as
  placement modelled them.
* At global route the worst path writes ``u_obuf1``, whose clock is set early
  for its read path (616 ps against 766 ps at the launching register), and
  whose data fans out through a buffer with 94 loads.
* Hold at global route misses by 62.0 ps at SS, since hold is repaired only
  at the tree on placement estimates.

The next steps for the tree are a balance of the gated subtrees against each
other after the tree is built (delay ahead of an early gate's clock pin,
which also gives its enable time), a check of the tree builder's delay
buffers against the registers that they serve, and hold repair on routed
estimates.

Run 62: delay ahead of early gates (scratch)
--------------------------------------------

A scratch script on run 61's ``4_cts.odb`` (4 threads, not committed) tried
the first of those steps. It measured the mean arrival of the flops behind
each clock gate at SS, and put BUFx4 delay buffers (24 ps each, as the
balance chain measured them) ahead of the clock pin of every gate whose
flops were 10 ps or more before the mean of all registers (798.2 ps in that
session, which counts the port's source latency):

.. code-block:: text

   before: setup WNS -212.5 TNS -929839.1 hold WNS -72.7
   gate balance: 22 delay buffers
   register mean after 802.0 ps
   after: setup WNS -204.8 TNS -876155.5 hold WNS -71.1

Twenty-two gates took one or two buffers each, and the worst path gained
7.7 ps. The early gates lay only 25 to 50 ps before the mean, and the worst
path now runs from ``u_packer.u_load.single_growing`` clocked at 861.4 ps
into a collect register clocked at 675.3 ps: the late end of the spread
costs as much as the early end, and only delay can be added. Balancing the
late end needs the tree builder's delay buffers to come out where they
overshoot, or a tree built to a common target, so this script was not taken
into the flow. The figures here are the script's own (its hold figure
covers paths that the stage's report leaves out) and compare only with each
other.

Run 63: gates pushed into their subtrees and a zero-skew pass (scratch)
------------------------------------------------------------------------

A read of run 61's tree (a scratch script on ``4_cts.odb``, 4 threads) found
why the registers behind one gate spread by up to 111 ps. The tree builder
splits a gated subtree's cluster buffers over at most two levels of branch
buffers, and the last branch buffer feeds its 12 to 17 cluster buffers over
one long net. Behind context 7's unit gate, ``clkbuf_1_1_0`` fed 16 cluster
buffers spread over 70 um and reached their inputs between 746 and 815 ps;
behind collect 3's gate, one branch buffer at y = 342 um fed two cluster
buffers 90 and 150 um south of it, which came 45 to 55 ps after the rest.

Scratch trials then ran on run 61's placement (commit ``0957e9c``), each
building the tree again with the flow's options and leaving the SRAM and lane
clock pins off it, without hold repair; four of them at a time with 3 or 4
threads. The tree itself takes 77 s; the rest of each trial is reading and
timing. Figures are at the slow corner with placement parasitics and the
clock wires on M5 as in the clock stage, in the trials' own timing (no SRAM
or lane paths), and compare only with each other:

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - register arrivals, min / p1 / p99 / max (ps)
   * - the flow's tree (no options)
     - -254.0
     - -705.9
     - -136.8
     - 502.5 / 530.8 / 635.9 / 685.3
   * - ``-sink_clustering_levels 2``; ``-balance_levels``
     - -254.0 (figures and 3,398 clock buffers as above)
     - -705.9
     - -136.8
     - the same
   * - ``-sink_clustering_size 10 -sink_clustering_max_diameter 25``
     - -243.0
     - -823.3
     - -133.4
     - 497.4 / 529.8 / 627.7 / 680.1
   * - zero-skew pass (1,021 delay buffers)
     - -241.1
     - -673.1
     - -94.4
     - 545.7 / 643.0 / 667.8 / 675.8
   * - gates copied at every leaf (82 gates, 1,027 copies), the pass, and
       the flow's ``repair_design``
     - -313.7
     - -771.8
     - -95.3
     - 546.8 / 643.6 / 668.8 / 676.7
   * - gates copied at a level of at most 2 nets (84 gates, 111 copies), the
       pass, ``repair_design``
     - -208.0
     - -722.5
     - -94.9
     - 566.1 / 643.5 / 668.7 / 676.8
   * - the same with at most 4 (288 copies) and 8 (606 copies)
     - -209.4 and -224.8
     - -735.1 and -762.0
     - -95.3
     - as above
   * - at most 2, and a delay buffer for every register that the pass left
       a whole buffer short (6,587 delay buffers)
     - -192.6
     - -675.4
     - -74.6
     - 654.2 / 657.4 / 688.0 / 693.5
   * - at most 2, and delay buffers for registers only on nets that also
       feed the tree (843 delay buffers): the flow's choice
     - -166.2
     - -697.2
     - -94.9
     - 627.7 / 640.3 / 667.0 / 673.0

The zero-skew pass alone narrowed the spread from 183 to 130 ps but gained
only 13 ps, since the worst path then was the assembler's stage gate: its
clock pin at 416 ps against 688 ps at the register that launches its enable.
Copies of a gate at every leaf put its clock pin one leaf buffer before its
registers, but the enable of a context's unit gate then reached 30 copies
over the packer, and the repair's buffers on it (127 and 133 ps a stage)
cost more than the copies gained. Copies at the level of two nets take the
clock pin two buffers later at little cost to the enable. The registers
that the pass left early were mostly those hung on a net that also feeds
branch buffers, such as collect 3's ``slot_box[39]`` at 531 ps; giving only
those their own delay buffers gave the best setup of the trials. The clock
options of the tree builder that were tried do not touch the long last-level
nets.

The flow's clock stage now runs both steps after the scan reorder, in
``flow/flaxen_bvh/block_clock.tcl``: ``gate_push.tcl`` copies every gate of
``clk`` whose enable misses at the slow corner into the deepest level of its
subtree with at most two nets, and ``tree_balance.tcl`` then brings every
register to the latest one in up to four rounds, measuring the delay
buffer's delay after the first. The SRAMs' targets are then taken again from
the registers that drive them, before the SRAM delay and lane balance steps.
``make -o 3_place.odb -o 3_place.stamp`` with 8 threads built the clock
stage and global route of this commit on run 61's placement (the two stages
took 31 and 10.5 minutes):

.. code-block:: text

   gate push: 88 gates, 116 copies; u_packer.u_pack_gate.u_icg left (registers above every level of two nets)
   tree balance: round 1, registers up to 684.8 ps, 30.0 ps a buffer, 493 delay buffers on 454 edges
   tree balance: round 2, registers up to 673.0 ps, 32.5 ps a buffer, 271 delay buffers on 271 edges
   tree balance: round 3, registers up to 673.0 ps, 32.6 ps a buffer, 60 delay buffers on 60 edges
   tree balance: round 4, registers up to 673.0 ps, 32.6 ps a buffer, 16 delay buffers on 16 edges
   clock balance: 1 delay buffers in front of the registers, -2.0 ps left
   [INFO RSZ-0046] Found 3072 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5719 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ns)
     - hold WNS SS / FF (ps)
     - cells
   * - clock tree, run 61
     - -212.1
     - -762.0
     - 0.0 / 0.0 (7,290 hold buffers)
     - 175,591
   * - clock tree, run 63
     - -187.6
     - -731.2
     - 0.0 / 0.0 (5,719 hold buffers)
     - 174,973
   * - global route, run 61
     - -257.9
     - -967.3
     - -62.0 / -36.4
     - 175,695
   * - global route, run 63 (0 overflow, 51.3%, 2,478,508 um)
     - -260.3
     - -1,017.6
     - -0.8 / -26.6
     - 175,086

After the tree the worst paths are the fabric data gates' enables from
``l2_req_ready`` (-187.6 ps; the input's 650 ps budget is the plan's
exception for that port) and the write data of ``u_obuf1`` (-183.9 ps). At
global route ``u_obuf1``'s write data is worst, at -260.3 ps: its clock at
567.5 ps against 740.0 ps at the launching register, since the SRAM's
target is set at the fast corner with a 40 ps lead for its hold time, and
that lead grows at the slow corner (a scratch read of this database: the
SRAM's clock 54.7 ps before its drivers' mean at the fast corner and
100.4 ps before it at the slow one), and a data path of 952 ps through a
buffer with 120 loads. Hold at global route is much nearer than in run 61.
The tree is 109 ps outside its target of 30 ps from the placed figure.

Although the tree is not within its target, the top was then routed in
detail from this global route (``make -o 3_place.odb``, 8 threads), to have
a routed top from the current flow for the sign-off groups, flat timing and
the ECO top; the tree's three different attempts (runs 59 and 61, run 62,
run 63) leave its miss in ``signoff/pending``. Detailed routing reached 44
violations after its fifth pass and 5 after its sixth (65,046 after the
first), held 5 through its last pass, with single passes taking up to 11.5
minutes on one thread (pass 58), and took 2 h 26 min with a peak of 28.7 GB
(2,216,602 vias; no antenna violation). The five are shorts on M6 at the
die's west edge, x = 0, between y = 206.40 and 206.94 um, each between a
signal pin and a supply net:

.. code-block:: text

   Short  net:ring_rst_n       net:VSS  (0.0000, 206.6560) - (0.0830, 206.6670) M6
   Short  net:ring_out_data[7] net:VSS  (0.0000, 206.4000) - (0.1070, 206.4320) M6
   Short  net:VSS net:ring_out_valid    (0.0000, 206.5280) - (0.0830, 206.5600) M6
   Short  net:rst_n            net:VDD  (0.0000, 206.7840) - (0.1310, 206.8160) M6
   Short  net:VDD net:cmd_desc[69]      (0.0000, 206.9120) - (0.0830, 206.9440) M6

Five port pins on M6 at the west edge sit where the supply nets also reach
the edge on M6 at mid-height, so the router cannot clear them; the pin
placement has to keep off the supply shapes, which is a change to the
top's pin or grid script and so places the top again.

The ECO stage made no repair (the top repairs nothing after routing), and the
final stage's report on its own SPEF reads:

.. code-block:: text

   cells 175086   flops 23694   buffers 37725   utilisation_pct 85.8
   slow_setup_wns_ps -259.9   slow_setup_tns_ps -1353603.6   slow_hold_wns_ps -4.6
   fast_setup_wns_ps 0.0      fast_hold_wns_ps -22.2
   slow_clock_mean_ps 689.2   fast_clock_mean_ps 413.2

Against the routed top of run 42 (an earlier flow and RTL, on run 33's tree:
-343.9 ps, hold -105.8 ps at SS and -101.4 ps at FF in the same report),
setup is 84 ps nearer and hold 80 to 100 ps nearer. This is the stage's own
report, not sign-off.

On this final database (4 threads each, beside each other):

* ``make flat-timing`` (both levels flat, SPEF of each): func setup
  -259.9 ps at SS (TNS -1,352.0 ns) and hold -24.3 ps at FF; shift setup
  +684.2 ps at SS and hold -10.3 ps at FF. It fails, as the misses say.
* ``signoff run signoff/flaxen_bvh.toml --only logic -j 3``: ``size``,
  ``equiv`` (the gate copies are proved with the rest), ``rtl`` and
  ``crossings`` pass; ``structure`` fails on one item: ``scan_in[16]`` to
  ``scan_in[20]`` are unread inputs. Those are the five chains of the top's
  own registers, which the clock stage stitches again by clock leaf
  (``scan_order.tcl``); that restitch is the likely cause, since run 42,
  before that script, passed this check. The script was not read for it in
  this session, and ``make scan-shift-top`` was not run on this database.
