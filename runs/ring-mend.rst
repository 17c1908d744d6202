Ring node mend and the top's run 64
===================================

Two faults of the ring node's RTL, two faults of run 63's routed top and a
fault of the flat timing check, mended together and run once through the
lane and the top from committed files (run 64).

The ring node
-------------

**Stray bytes at the end of an answer.** In ``bvh_ring_port`` the input
bytes reach the frame state machine through two registers and the answer
leaves through one. The state went from ``ANSWER`` back to
``FRAME_COMMAND`` at the edge that launched the last answer byte, so a byte
sampled at the pin in the last two ring cycles of the answer, or in the
cycle of its last byte, was taken as a command byte, and the node stayed out
of step with the host until a ring reset. Commit ``e7be137`` adds a state,
``DRAIN``, that holds the machine for the three ring cycles after that edge.

**A read met by a core reset.** In ``bvh_ring_core`` the read data's clock
gate was held open by the core reset, so ``response_data`` reloaded the
register file's output, which the same reset clears, in every reset cycle.
An acknowledge that the ring side had already taken then answered done with
0 (``ID`` read 0x00000000 for a reset 16 to 21 ``clk`` cycles after the
command byte). Commit ``e7be137`` opens the gate only in ``CAPTURE`` outside
a core reset; the read data has no reset.

Tests (commit ``67d696c``, Verilator 5.046): ``ring_reset`` now sends stray
command bytes in each of the last three ring cycles of a write's and of a
read's answer, each followed by a read of ``ID``, and frames in the first
ring cycle after an answer; ``core_reset`` meets reads of ``ID`` and of
``STATUS`` with an 8-cycle ``rst_n`` 0 to 40 ``clk`` cycles after the ring
edge that takes the command byte.

.. list-table::
   :header-rows: 1

   * - RTL
     - failing case
     - the other eleven cases
   * - ``e7be137`` with ``bvh_ring_port`` of ``5756f5a``
     - ``ring_reset``: no answer to the read of 0x00
     - pass
   * - ``e7be137`` with ``bvh_ring_core`` of ``5756f5a``
     - ``core_reset``: the read of 0x00 met 15 ``clk`` cycles after its
       command byte answered 0x00 with 0x00000000, held 0x464c5842
     - pass
   * - ``e7be137``
     - none; ``ring_reset`` takes 14,678 ns of simulated time (12,981 before)
       and ``core_reset`` 78,429 ns (65,860)
     - pass

The top's synthesis gives 152,263 cells and 23,517 registers, against
151,585 and 23,516 before (run 64; run 53 before).

Run 63's routed top
-------------------

**Scan inputs 16 to 20 unread.** The top's clock stage stitches its own
five chains again by clock leaf (``flow/flaxen_bvh/scan_order.tcl``). It
took the scan input of every flop away and then removed the buffers left
without loads, walking back from each old net; from a chain's first flop the
walk reached the net behind the scan-in port buffer and removed that buffer,
so the chain was stitched again from a net that no longer existed. Commit
``b01cc07`` stops the walk at the chain's head net.

**Five shorts at the west edge.** The pin placer does not see supply
straps, and the core grid's M6 straps crossed the lane channel to the die
edge, where run 63 put five M6 pins on them. Keeping the pins clear of the
straps left 147 slots for the window's 152 pins (PPL-0111), so commit
``5ad3d36`` keeps the grid 6 um back instead: blockages on M5 and M6 over
the channel's first 6 um during ``pdngen``, removed once the grid is built.
The M6 straps there start at 11.04 um, and ``check_power_grid`` finds every
VDD and VSS shape connected.

The flat timing check
---------------------

``tests/flat_timing/flat_timing.tcl`` reported setup at SS and hold at FF
alone, and ``run.sh`` judged only those, so hold at SS and setup at FF went
unjudged; the annotation and ``check_setup`` reports were written and not
read. Commit ``d0bdef5`` reports and judges both sides in each session of
each mode, fails on an unannotated net, an unconstrained endpoint, another
``check_setup`` warning or a register without an active clock edge, and in
``shift`` holds each clock gate's own test-enable pin at 0 ahead of the
constraints, so the registers behind clock gates are timed in shift. It was
tried on a generated four-lane design with the real constraints (scratch,
not committed): a meeting design passed, and a hold miss at SS only, a net
left out of a SPEF, a gate with its enable tied high, a removed or added
result line, a crash and a time-out each failed.

Run 64
------

A fresh build folder on commit ``5ad3d36`` (RTL of ``e7be137``), 8 threads
throughout: ``make lane``, with the top's synthesis beside it, then
``make top``. Sign-off of the lane, the sources' checks of the top and a
local CI run went beside the top's stages with 4 threads each.

The lane, whose RTL and flow did not change, gave run 52's summary again in
65 minutes of stages (synthesis 146 s, clock tree 491 s, detailed route
1,162 s, timing ECO 1,416 s)::

  cells 71968   flops 9309   buffers 14089   slvt_pct 15.7   utilisation_pct 58.2
  slow_setup_wns_ps 0.0   fast_hold_wns_ps 0.0   slow_clock_mean_ps 449.2   fast_clock_mean_ps 249.3

``signoff run signoff/bvh_lane.toml -j 4`` on it: SIGNOFF PASS, 29 passed
(2,129 s). The top's sources (``--only lock,design,bench,coverage,mutants``):
5 passed, coverage 99.6% of lines and 97.9% of branches, mutants 27 of 30
and control 19 of 20 (survivors 0, 27, 29 and 109, as before).
``.ci/run`` on a clean clone of ``5ad3d36`` with an empty HOME: 9 passed in
2,092 s, beside the top's placement.

The top's synthesis gave 152,263 cells (389 s). Global placement took
958 s and the placement stage 3,179 s, with two repair rounds:

.. list-table::
   :header-rows: 1

   * - round
     - WNS at start (ps)
     - WNS at end (ps)
     - violating endpoints at end
     - worst endpoint at end
   * - 1
     - -284.3
     - -94.7
     - 3,761
     - ``u_packer.u_load.single_growing``
   * - 2
     - -95.0
     - -89.0
     - 2,613
     - ``u_packer.u_load.single_growing``

The second round printed no line for 27 minutes (one thread busy) and then
finished. The placed summary::

  cells 159290   flops 23665   buffers 21314   slvt_pct 10.6   utilisation_pct 84.7
  slow_setup_wns_ps -85.3   slow_setup_tns_ps -37939.6   fast_hold_wns_ps -35.3

against run 61's -78.9 ps and TNS -191.7 ns on the RTL before the mend and
the grid before the west-edge keep-out.

The clock stage took 2,761 s. Its tree balance brought the registers of
``clk`` to 700.8 ps against the lanes' 698.8 ps, with 2 delay buffers ahead
of the registers, and hold repair inserted 7,876 buffers::

  cells 175450   flops 23735   buffers 37404   slvt_pct 9.6   utilisation_pct 85.7
  slow_setup_wns_ps -228.8   slow_setup_tns_ps -463573.5   slow_hold_wns_ps 0.0   fast_hold_wns_ps 0.0
  slow_clock_mean_ps 701.3   fast_clock_mean_ps 429.4

On this database each of ``scan_in[16]`` to ``scan_in[20]`` reaches a scan
flop's ``SI`` through its port buffer and hold buffers (own query in
OpenROAD, following single loads from the port; 5 to 8 cells each), where
run 63's final netlist left them unread. No pin lies within 40 nm of a
supply shape on its own layer on ``3_1_pins.odb`` (own query over 1,282
signal pin boxes and 34,449 supply wires; with 6.5 um in place of 40 nm
the same query finds 4,334, so it sees nearness).

Global routing (709 s) has no overflow, with 48.9% of the resource used::

  cells 175522   buffers 37476
  slow_setup_wns_ps -273.5   slow_setup_tns_ps -799693.9   slow_hold_wns_ps -38.7   fast_hold_wns_ps -68.9
  slow_clock_mean_ps 759.2   fast_clock_mean_ps 474.8

The worst setup path at both stages ends at ``u_obuf0.u_ram/ce_in`` from
``u_fabric.response_tag_q[3]``: the SRAM takes its clock at 560.3 ps and
the flop at 789.0 ps at global route, 228.7 ps apart, and the data path
through 21 cells takes 991.1 ps, against a miss of 273.5 ps.
Run 63 had the same kind of path at ``u_obuf1``'s write data, with about
100 ps. The clock stage sets each SRAM's clock
40 ps ahead of the mean arrival of its drivers at the fast corner (its log:
``u_obuf0.u_ram`` at 318.8 ps against 315.4); at the slow corner the same
tree puts the SRAM 227.6 ps ahead of this driver already after the tree
(525.2 against 752.8 ps), so a lead set at FF does not hold at SS. Hold got
worse from the tree to global route (0.0 to -38.7 ps at SS
and to -68.9 ps at FF; run 63: -0.8 and -26.6), as the clock arrivals rose
by about 58 ps at SS with routed wires. Neither is mended in this run.

Detailed routing (6,310 s for the stage, 1 h 34 min of it in the router;
run 63: 2 h 26 min) ends with no violation after eight passes (63,897,
11,659, 9,327, 313, 21, 4, 4, 0), 2,161,800 vias and no antenna violation;
its DRC report is empty. Run 63's five shorts of west-edge pins with the
supply straps do not appear. The timing ECO stage repairs nothing at the top
(its settings ask for no routed repair) and reads the routed top on its
extracted SPEF; the final stage (438 s) gives the same figures::

  cells 175522   flops 23735   buffers 37476   slvt_pct 9.6   utilisation_pct 85.7
  slow_setup_wns_ps -293.9   slow_setup_tns_ps -1101241.3   slow_hold_wns_ps -62.0   fast_hold_wns_ps -93.1
  slow_clock_mean_ps 778.9   fast_clock_mean_ps 487.0

against run 63's -259.9 ps and hold -4.6 ps at SS and -22.2 ps at FF. The
top has no repair of hold on its routed wires, and the clock arrivals rise
by a further 19.7 ps at SS from global to detailed routing. The picture of
the routed top in ``doc/images/flaxen_bvh_routed.png`` (drawn by ``make
top``) now shows run 68's top (``reset-watch.rst``).

The flat timing check on the real top (scratch)
-----------------------------------------------

While detailed routing ran, the flat timing check was first tried on run
64's global route: the top's
netlist and a SPEF estimated from global routing
(``estimate_parasitics -global_routing -spef_file``, written from
``5_1_grt.odb`` into a scratch folder), with the lane's routed netlist and
extracted SPEF of run 64. These are not sign-off figures.

With the check of ``d0bdef5`` every session listed 512 unannotated drivers
and 472 partially annotated ones. The 512 are 464 SRAM read bits that the
lanes leave open (the refit node SRAMs and the sort SRAMs, in each lane)
and 48 descriptor bits (``cmd_desc``) that no logic reads: drivers without
any other pin on their net, so without wires, for which extraction writes
nothing. The check would therefore fail every routed top on drivers that
time nothing. It now counts a driver whose net reaches no other pin apart,
as unloaded, and fails on any other unannotated driver; a listed name that
is neither a port nor one pin stops the session. The 472 partial drivers
are nets to which global routing gave no route to some pin (the estimate's
EST-0026 warnings), and still fail the check.

.. list-table::
   :header-rows: 1

   * - session
     - setup worst (ps)
     - hold worst (ps)
     - unannotated, partial, unloaded
     - unconstrained, other warnings
     - registers clocked
   * - func SS
     - -252.5
     - -32.8
     - 0, 472, 512
     - 0, 0
     - 60,568 of 60,568
   * - func FF
     - +43.6
     - -55.9
     - 0, 472, 512
     - 0, 0
     - 60,568 of 60,568
   * - shift SS
     - +777.8
     - -32.8
     - 0, 472, 512
     - 0, 0
     - 60,568 of 60,568
   * - shift FF
     - +866.3
     - -55.9
     - 0, 472, 512
     - 0, 0
     - 60,568 of 60,568

In every session 59,682 registers behind 430 clock gates take their clock
edge, in shift as in func. The run took 1,233 s with 4 threads.

The same run with one loaded net taken out of the lane's SPEF (the first
``*D_NET``, a flop output with two loads) lists 4 unannotated drivers, one
in each lane instance, and fails.

Once detailed routing had ended, the same check ran on the routed top
(scratch): the netlist written from ``5_2_route.odb`` and the SPEF that the
timing ECO stage extracted from it, with the lane's of run 64 (1,165 s,
4 threads). Every session has every driver annotated (0 unannotated, 0
partial, 512 unloaded), no unconstrained endpoint or other ``check_setup``
warning and all 60,568 registers clocked; it fails on timing alone:

.. list-table::
   :header-rows: 1

   * - session
     - setup worst (ps)
     - setup total (ns)
     - hold worst (ps)
     - hold total (ns)
   * - func SS
     - -293.9
     - -1,123.4
     - -79.3
     - -27.9
   * - func FF
     - +21.6
     - 0
     - -104.6
     - -148.4
   * - shift SS
     - +764.3
     - 0
     - -79.3
     - -27.9
   * - shift FF
     - +846.2
     - 0
     - -104.6
     - -148.4

Hold across the levels is worse than in the top's own report (-62.0 ps at
SS and -93.1 ps at FF), which times the lanes by their views.
``make flat-timing`` on the final databases of run 64 (commit ``9bb4295``,
1,044 s) gave the same figures in all four sessions, every driver annotated
and every register clocked, and fails on timing.

Sign-off of run 64's top
------------------------

``signoff run signoff/flaxen_bvh.toml -j 6`` on run 64's final databases
(commit ``efcf9e0``; the flow and RTL of the databases are those of
``5ad3d36``, later commits change documents, records, the flat timing check
and, reverted, assertion code). The lane had been signed off again just
before on the same commit (``signoff run signoff/bvh_lane.toml -j 4``:
SIGNOFF PASS, 29 passed, 33 minutes), since the levels check reads that run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, bench (16 of 16), design, coverage, equiv, rtl, grid,
       power, mutants, placement, crossings (8 of 8), macros, parasitics,
       corners, lvs, drc
     - pass; drc ran on 378 of the die's 1,890 windows, and its 238,872
       markers lie in 17 rules that stock blocks break too
   * - structure
     - 7 of 8: the only failure is that nothing fails under the pending row
       for run 63's unread scan inputs any more, so the row comes out
   * - gatesim
     - fail, 12 of 24: every run of the synthesised netlist from the third
       random start stops at 2 ns on the lane RTL's ``never_third``
       (``u_u_lane2.u_refit.g_slot[0].u_slot``); the final netlist's runs
       and the other starts pass (section below)
   * - ir
     - open: 2.977% on VDD at ``u_lane3`` (358.2, 103.1 um) and 2.893% on
       VSS at ``u_lane0`` (79.0, 313.1 um), now with each lane's 54.87 mW
       drawn through the top's grid
   * - electrical
     - open, 7 of 13: 91 pins over the 0.32 ns slew limit at SS (12 at TT,
       40 at FF) in both modes, worst 0.513 ns at ``clkbuf_0_ring_clk/A``,
       the first buffer of ``ring_clk`` after its port
   * - slack
     - open, 28 of 36: setup -293.9 ps at SS in func (11,013 of 48,698
       endpoints, 1,107 ns in all, from
       ``u_packer.g_context[8]...bundle_count[1]`` to
       ``u_packer.g_list[2].u_list.top_entry[23]``), -5.8 ps at TT
       (one endpoint), met at FF; hold -60.8 ps at SS, -81.1 ps at TT and
       -95.9 ps at FF (4,359 endpoints), the same in shift, worst from
       ``u_lane0/xo_data[96]`` into a crossbar queue slot
   * - clocks
     - open, 11 of 16: clock slew at TT 135.3 ps against 60 ps at a packer
       context slot register behind its gate (888 of 23,517 clock pins over,
       both modes); port skew 59.1 ps at SS, 60.6 ps at TT and 60.8 ps at
       FF against 50 ps at ``u_control.desc_q[66]`` (81 of 1,038 port
       registers over)
   * - sdc, exceptions, constrained, levels
     - pass; levels reads the lane's sign-off of the same commit
   * - routing
     - 6 of 7: the only failure is that nothing fails under the pending row
       for run 63's west-edge shorts any more, so the row comes out
   * - goals
     - fail, 1 of 2: die area 180,954.8 um2 against at most 180,000 um2
       (437.184 x 413.910 um). The spine's width follows the synthesised
       area at 44% utilisation, and run 64's synthesis (152,263 cells) made
       the die 1.3 um wider than the 435.888 um for which the supply bumps
       were laid out
   * - record
     - open: ``runs/signoff.csv`` has no row for the top

The run ended ``SIGNOFF FAIL flaxen_bvh (not signed off): 21 passed;
failed: gatesim, structure, routing, goals; open: ir, slack, clocks,
electrical, record`` about 3 hours after it started (10,878 s for its longest check,
routing), with ``power_mw=268.01`` and ``wire_length_um=2.0148e+06``.
Structure and routing fail only on the two pending rows that no longer
have anything under them; both rows are taken out. Gatesim and the die
area are new rows in ``signoff/pending``.

The gate-level failure from a random start
------------------------------------------

At the top the tool simulates each lane as its RTL under the top's
synthesised netlist. The lane's refit checks hold whenever the lane's reset
input is high, and from a random start the four registers between the core
reset pin and the lane (the synchroniser's two stages, the top's stage and
the lane's) hold random values for up to four cycles. From the third random
start the lane's reset input is high in such a cycle, with the refit
slot's state random, and ``never_third`` stops the run. Run 42's sign-off
passed 24 of 24 on an earlier draw of the same kind. A scratch RTL build of
the top's bench (the tool's command line, test ``registers``) stopped the
same way from random start 2 at 1 ns and passed starts 1 and 3 to 8 and
all ones.

Two mends were tried and taken back (commits ``f1d0e26``, ``42d604e``,
reverted in ``efcf9e0``). A flag that opens the checks after 8 cycles of
reset (the shortest reset) passed test ``registers`` from random starts 1
to 16 and all ones in the scratch build. Written as plain RTL, the flag is
synthesised and removed again, and the lane's synthesised netlist is no
longer the same file (own synthesis, ``cmp``: its cells come out in
another order), so the signed-off lane and its parity ECO would be built
again. Kept out of synthesis behind ``ifndef SYNTHESIS``, the netlists of
the lane and the top stayed byte for byte the same, but the tool's design
check refuses it (``rtl/tool_switches: 12 places where one tool reads
other code than another``; only assertions may stand behind such a
switch). Neither Verilator nor the synthesis front end accepts a sequence
with repetition (``!rst_n [*8] ##1 rst_n [*1:$]``), which would have said
the same in assertions alone. The failure stays in ``signoff/pending`` until
the lane is next built.

Run 65: the clock stage on a routed clock wire estimate (scratch build)
-----------------------------------------------------------------------

Run 64's routed top was read in scratch sessions on its final databases
(own scripts, not in the repository):

* Register clock arrivals at SS on the extracted SPEF spread from 729.6 to
  854.8 ps (1st to 99th percentile), where the clock stage's own estimate
  (M5's resistance) on its database put them within 677.8 to 715.1 ps.
  Per register, routing added 43.4 to 156.0 ps (standard deviation
  26.7 ps), most in the packer's assembler (+148 ps on average) and least
  in the fabric interface (+51 ps).
* The placement estimate of the final database with eight settings of the
  clock wires' resistance and capacitance against the routed arrivals: 36
  ohm and 0.160 fF a micron came within 3.4 ps on average and 17.9 ps
  standard deviation at SS (M5's 19.3 ohm and 0.172 fF: 82.4 and 26.7 ps;
  the other six 16.3 to 20.6 ps, with means 32 to 50 ps off).
* The SRAMs' clocks at SS against the mean of their drivers: ``u_obuf0``
  610.9 against 760.5 ps, ``u_obuf1`` 635.2 against 759.9 ps, and the
  stack SRAM 870.2 against 758.7 ps; at FF 387.9 against 471.3 ps for
  ``u_obuf0``, 83 ps ahead where the stage aims at 40.

The worst setup path of the final stage has 216 ps between its launch
(912.7 ps) and capture (696.8 ps) clocks. Reading ``block_clock.tcl``
against its log showed that the step which takes each SRAM's target again
after the balance read no arrival at any start, since timing had not been
brought up to date, and so kept the tree stage's fast-corner targets; no
SRAM got a delay buffer in run 64.

The clock stage of run 65 (``flow/flaxen_bvh/block_clock.tcl``, commit ``c31f6c4``) works on
the routed estimate for clock wires (36 ohm, 0.160 fF a micron) from the
gates' copies on, brings timing up to date before the SRAMs' targets are
taken, sets each SRAM's target 40 ps before its drivers' mean at SS, with
delay buffers until it is reached while the SRAM stays at most 50 ps after
its drivers at FF, and keeps the delay buffer in front of the registers
when taking it out would leave the two sides further apart. It ran in a
scratch build folder from run 64's placement (``make -o 3_place.odb``,
8 threads, alongside the sign-off), with the lane of run 64:

* The balance brought the registers to 760.5 ps at SS in four rounds
  (1,529 delay buffers; run 64: 657.5 ps, 1,039). The SRAMs' drivers stood
  at 736.1 to 741.6 ps at SS and 493 to 495 ps at FF; ``u_obuf0`` took 4
  delay buffers (10.2 ps before its target at SS, 467.5 ps at FF against at
  most 543.0), ``u_obuf1`` 3, and the stack SRAM none, as it already stood
  93.5 ps after its target. The balance in front of the registers ended
  1.6 ps from the lanes with one buffer, where the first try of this stage
  took that buffer out again and left the lanes 55.4 ps late.
* Hold repair inserted 12,291 buffers (run 64: 7,876) and left -31.2 ps at
  FF on the fabric's response registers (RSZ-0064). The stage took 3,554 s
  and reads, on the new estimate::

    cells 180359   buffers 42314   utilisation_pct 85.9
    slow_setup_wns_ps -211.3   slow_setup_tns_ps -532623.2   slow_hold_wns_ps 0.0   fast_hold_wns_ps -31.2
    slow_clock_mean_ps 799.2   fast_clock_mean_ps 525.9

* Global routing (620 s) has no overflow::

    cells 180442   buffers 42397
    slow_setup_wns_ps -224.4   slow_setup_tns_ps -596119.2   slow_hold_wns_ps -18.7   fast_hold_wns_ps -32.1
    slow_clock_mean_ps 763.3   fast_clock_mean_ps 477.0

  against run 64's -273.5 ps, TNS -799.7 ns and hold -38.7 and -68.9 ps at
  the same stage. The worst path still ends at ``u_obuf0.u_ram/ce_in`` from
  ``u_fabric.response_tag_q[3]``, whose clock (831.1 ps) is 68 ps later than
  the registers' mean: the SRAM now stands 182.7 ps before it, against
  228.7 ps. A target set on the mean of 511 drivers leaves the late ones
  short; the next change is to set it on the drivers of the failing paths.
  The worst hold endpoint is a crossbar queue slot fed by a lane
  (-32.1 ps at FF).

Detailed routing of run 65 was started beside the sign-off, paused by a
watch script 13 minutes in (30% of its first pass) when memory ran short, and
stopped an hour later, since the sign-off left too little memory for both;
run 65 has no routed database.
