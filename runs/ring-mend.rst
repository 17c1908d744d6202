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
by a further 19.7 ps at SS from global to detailed routing. The routed top
is pictured in ``doc/images/flaxen_bvh_routed.png`` (drawn by ``make top``).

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
