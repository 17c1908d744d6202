Reset watch and the rebuild of both levels (runs 66 and 67)
===========================================================

The top's sign-off on run 64 failed its gate-level simulation: every run of
the synthesised netlist from the third random start stopped at 2 ns on the
lane's ``never_third``. At the top the lanes are simulated as their RTL, and
the lane's refit checks held whenever the lane's reset input was high. From
a random start the four registers from the ``rst_n`` pin to a lane (the
synchroniser's two stages, the spine's stage and the lane's) hold random
values for up to four cycles, so the checks read the refit slots' power-up
state before any reset had reached them. The top's own checks opened after a
single cycle of reset and could be opened the same way.

The mend
--------

Commit ``251e023`` adds ``bvh_reset_watch``. It sets ``reset_seen`` once its
unit's reset input has been low for 8 clock edges in a row, the shortest
power-on reset, and starts at 0 in simulation. The four refit modules of the
lane and the five top modules with assertions gate them on it. Only
assertions read the flag, so synthesis removes the watch.

``make random-start`` (``tests/random_start``, a CI step) runs the top's bench
on the RTL for each of its twelve tests from random starts 1 to 4 and from all
ones, with the checks on from the first edge:

.. list-table::
   :header-rows: 1

   * - RTL
     - runs passed
     - first failure
   * - before ``251e023`` (``df60844``)
     - 48 of 60
     - ``never_third`` at 1 ns in every test from random start 2
   * - ``251e023`` with the watch open from the first edge
       (``tests/cases/reset_watch_open.sv``)
     - 0 of 60
     - ``nothing_growing_is_sum`` or ``single_growing_is_sum`` at 1 ns,
       ``never_third`` from start 2
   * - ``251e023``
     - 60 of 60
     - none

The RTL change proofs read the open stand-in, since they start in reset by
assumption; all five pass and each break fails. ``signoff run --only
gatesim`` on the top (commit ``9833d35``, the top's new synthesised netlist
and run 64's final netlist) passed 24 of 24, so the gatesim row left
``signoff/pending``.

Synthesis is no longer the same file: the lane gives 63,323 cells against
62,256 (the same 9,256 flip-flops and 53 clock gates, 16,468.4 um2 against
16,406.7 um2) and the top 152,593 against 152,263 (the same 23,517
flip-flops). The difference is in the combinational cells that ABC maps.

Run 66: the lane one row pair taller
------------------------------------

``make lane`` on commit ``4ca0ec3`` at 8 threads. The lane's height follows
its synthesised area at 53%, and the larger netlist made it 202.770 um tall,
32,049 um2. ``signoff run signoff/bvh_lane.toml -j 4`` then failed on the die
area (32,049 um2 against at most 31,925 um2), on the record (wire length
4.644e5 um against 4.465e5 um) and on ``rtl`` (below); the other 26 checks
passed. The top had started on that lane and was stopped in placement.

Commit ``da56b11`` caps the lane's core height at the height that keeps the
die within 31,925 um2, as ``4ca0ec3`` does for the top's spine width within
180,000 um2. The lane is 158.058 x 201.960 um again, at 53.1% to start.

The rtl check and the reset watch
---------------------------------

Sign-off's ``rtl`` check fails on the lane from ``251e023`` on::

  fail registers: 53 of 8730 registers' next states differ from the RTL:
    u_sort_bank.histogram[1][0], u_sort_bank.histogram[1][1], ... and 48 more
  note: 682 registers of the RTL have no partner: u_sort_bank.position[63][10], ...
  note: 692 registers of the final netlist have no partner: u_sort_bank.histogram[0][10], ...

Runs of ``signoff run signoff/bvh_lane.toml --only rtl`` in scratch
checkouts, each with a lane netlist copied in:

.. list-table::
   :header-rows: 1

   * - RTL
     - final netlist
     - rtl
   * - ``efcf9e0`` (before the watch)
     - run 64
     - pass, 6 of 6
   * - ``efcf9e0``
     - run 66
     - pass, 6 of 6
   * - ``efcf9e0``
     - run 67
     - fail, the same 53 registers
   * - ``4ca0ec3`` (the watch)
     - run 64
     - fail, the same 53 registers
   * - ``4ca0ec3``
     - run 66
     - fail, the same 53 registers
   * - ``4ca0ec3`` with the watch's initial values taken out
     - run 64
     - fail
   * - ``4ca0ec3`` with the watch written inline in the refit modules
     - run 64
     - fail

The verdict changes with RTL that is equal in logic, and with netlists that
the equiv check proves equal to their synthesis. The check's read of the lane
RTL (its own Yosys script, run again by hand on both RTLs) gives the same
705,215 cells of the same kinds for both, and the only difference is 18 net
names of the watch's ports. Every failure lies in the sort bank's histogram
and position arrays, whose flip-flops synthesis names ``histogram[0][k]`` and
``histogram[1][k]`` (the array flattened in two halves) against the RTL's
``histogram[i][b]``, so the check has to pair them by function. The check is
taken to be wrong here, and ``signoff/pending`` holds a ``tool:`` row for
it. Tried again with signoff 1.6d (``--only rtl``) on ``9bb4295`` and on
``bab9bcb``, against run 67's routed lane: the same 53 registers, and the
same 682 and 692 without a partner. Keeping the flip-flops' names through synthesis would let it pair them
by name; that changes the lane's synthesis and waits for its next build.

The smallest own check that stands in is ``make reset-watch-proof``
(``tests/rtl_change/reset_watch``, a CI step). It proves the lane's refit,
the control, the fabric interface and the packer of ``251e023`` equal to the
same units of ``efcf9e0`` in every register and output once assertions are
removed (73,368, 370, 2,404 and 27,897 points, about nine minutes), and its
break (a refit slot's write budget without its update) fails the refit
proof. Sign-off's equiv (the final netlist proved equal to the synthesised
one) and gatesim (24 of 24 runs on both netlists) pass as well. No own proof
of the RTL against the netlist was written, since that is the check's own
job.

Run 67: the lane
----------------

``make lane`` on commit ``da56b11`` at 8 threads, 72 minutes of stages
(clock tree 646 s, detailed route 1,551 s, timing ECO 1,839 s)::

  cells 73094   flops 9309   buffers 14537   slvt_pct 16.3   utilisation_pct 58.4
  slow_setup_wns_ps 0.0   fast_hold_wns_ps 0.0   slow_clock_mean_ps 454.3   fast_clock_mean_ps 248.0

``signoff run signoff/bvh_lane.toml -j 4`` on it (commit ``22497dc``,
beside the top's placement and the ECO): 27 passed, failed ``rtl`` (the
``tool:`` row above) and ``record``. Goals now pass (31,921 um2); the main
figures::

  synth_cells=63317 die_area_um2=31921 cell_area_um2=9868.8 wire_length_um=4.6716e+05
  power_mw=55.205 setup_slack_ns=0.00603 hold_slack_ns=0.012549 timed_endpoints=39090

The wire length is 4.6% over the recorded 4.4654e+05 um, so the lane was
signed off again with ``--record``:

``signoff run signoff/bvh_lane.toml --record -j 3`` (about 50 minutes
beside the top, the ECO and CI): **SIGNOFF OPEN, 27 passed, open: rtl**,
and the 16 figures written to ``runs/signoff.csv``. The lane's power at
sign-off, 55.205 mW, is now the figure that the top's configuration draws
through its grid for each lane.

The parity ECO on run 67's lane
-------------------------------

``make eco eco-views`` on commit ``22497dc`` at 8 threads, beside the top
and the lane's sign-off. The patched RTL's synthesis took 169 s. The patch
stage added 412 cells, legalised within 3.78 um of their places, and put 837
nets up for routing. The incremental detailed route stopped on DRT-1231 (the
scan input of ``u_sort_bank.histogram[0][269]`` had no access point), and
the full reroute of every signal wire that the stage then runs ended after
its passes with 891 violations (2,466 s for the stage). The timing stage
swapped 2 cells to a faster threshold, stopped on DRT-1231 again (the scan
enable of a climb queue entry) and routed every signal net again, this time
to 0 violations (2,688 s). The final stage and the views followed::

  cells 73498   flops 9310   buffers 14537   slvt_pct 16.4   utilisation_pct 58.6
  slow_setup_wns_ps 0.0   fast_hold_wns_ps 0.0

The ECO lane has 404 cells more than run 67's lane (0.55%).

``signoff run signoff/bvh_lane_eco.toml -j 3 --record`` on commit
``9bb4295`` (about 40 minutes, beside the top's clock stage):
**SIGNOFF PASS bvh_lane_eco, 29 passed** (not applicable: antenna, rebuilt,
levels, faults, record), and 17 figures written to ``runs/signoff.csv``
(commit ``560f5e2``)::

  synth_cells=62541 die_area_um2=31921 cell_area_um2=9933.4 wire_length_um=4.73e+05
  power_mw=55.245 setup_slack_ns=0.006409 hold_slack_ns=0.013664 timed_endpoints=39110
  changed_cells_pct=0.57734

Its ``rtl`` check passes (6 of 6) on the ECO lane's own synthesis of the
patched RTL, where the frozen lane's fails (the ``tool:`` row above).
``make parity`` on the same commit: the 36 parity cases pass on the patched
RTL, fail on the frozen RTL as they must (``pack_field0``: no error), and
pass with the routed ECO lane's netlist in all four lanes (2,498 s).

Run 67: the top
---------------

``make top`` on commit ``da56b11`` at 8 threads, on run 67's lane views. The
floorplan prints::

  top outline: cells 19167.9 um2, SRAMs 2896.7 um2, lanes 158.058 x 201.960 um,
  spine 118.746 um (121.176 for 44%, 118.746 for 180000 um2), die 434.862 x 413.910 um, 44.9% of the spine

Global placement took 1,164 s and the placement stage 1,721 s::

  cells 158440   flops 23665   buffers 20214   slvt_pct 10.7   utilisation_pct 85.1
  slow_setup_wns_ps -60.2   slow_setup_tns_ps -108792.5   fast_hold_wns_ps -62.4

Run 64 placed at -85.3 ps and -37.9 ns on the wider spine. The session that
placed the top ended during its clock stage.

The clock tree
~~~~~~~~~~~~~~

The next session ran ``make top`` again at 8 threads on commit ``9bb4295``,
whose stage inputs are those of ``da56b11``: the placement stood, and the
clock stage ran again from it (2,763 s)::

  cells 175647   flops 23676   buffers 37410   slvt_pct 9.7   utilisation_pct 86.2
  slow_setup_wns_ps -184.6   slow_setup_tns_ps -508546.5   fast_hold_wns_ps -4.7
  slow_clock_mean_ps 755.1   fast_clock_mean_ps 486.0

Run 64 read -228.8 ps and -463.6 ns here. Hold repair put in 8,131 buffers
and stopped with RSZ-0064 (-8.4 ps left by its own measure, at
``u_fabric.response_tag_q[7]``). The worst setup endpoint is the enable of a
copied fabric clock gate, ``gate_copy_61`` (-184.6 ps), from
``u_fabric.valid_before``, whose clock arrives 297 ps after the gate's;
next come ``gate_copy_60`` (-147.9 ps) and the output buffers' addresses
(``u_obuf1.u_ram/addr_in[6]``, -142.2 ps).

Global route does not end
~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage's router (``-congestion_iterations 100``) started its
extra iterations to remove overflow and was in iteration 51 of 100 after
125 minutes, when the session stopped it. Run 65's route of run 64's
placement needed 4.

Probes, 4 threads each, read the clock stage's database with the stage's
own layers and adjustments and routed it with ``-congestion_iterations 0
-allow_congestion`` to see the overflow before any rip-up (23 to 34 s of
routing each). The first were scratch scripts; the probe is now committed
as ``flow/scripts/grt_probe.tcl`` (``make grt-probe``, outside the flow and
CI, writing only into its own folder, commit ``f49dc96``); run with the
files of that commit, it gave run 67's row below again (7,567 in the router's total,
7,565 summed over the report's entries, 1,137 of them at capacity 0):

.. list-table::
   :header-rows: 1

   * - database
     - overflow
     - M3
     - M5
     - in gcells of capacity 0
   * - run 65's clock stage (run 64's placement, spine 121.176 um)
     - 2,568
     - 1,939
     - 501
     - 280
   * - run 67's clock stage (spine 118.746 um)
     - 7,567
     - 4,868
     - 1,777
     - 1,137

Run 67's overflow in 50 um bins (x across, y down, um; the spine is x 158
to 277)::

  y\x        0    50   100   150   200   250   300   350   400
  400        0     0     0     0     0     0     0     0     0
  350        0     0     0     0     0     0     0     0     0
  300        0     0     0     0     2     1     0     0     0
  250        0     0     0    45    36   327     0     0     0
  200        0     0     0   211   817  2026     0     0     0
  150        0     0     0   239    28  1361     0     0     0
  100        0     0     0     6    17     0     0     0     0
  50         0     0     0     0   924     0     0     0     0
  0          0     0     0  1156   369     0     0     0     0

All of it lies in the spine. The entries at capacity 0 lie in the gcell columns on
the lanes' pin edges (x about 158 and 277 um) between y 150 and 300 um, on
nets to lane pins (``ctl_pass[11]``, ``ctl_count[15]`` and buffered nets).
Each lane's 572 pins stand in the 110 um of its east edge nearest the
channel (204 of them within 20 um), so the pins of all four lanes lie
within about 110 um of the die's centre line. The rest lies at the south
edge between the output buffers, where the 1,086 fabric pins enter.

Three more probes on the same database:

- M3 at 0.25 and M5 at 0.15 (from 0.35 and 0.2), with the stage's 100
  iterations: still iterating at iteration 63 after 46 minutes, then
  stopped.
- M8 and M9 open to signals: 243 before rip-up. The requirements keep M8
  and M9 for power, so this is no fix; it shows that the shortfall is a
  few per cent of the resource.
- M8 open to clocks only: 9,058.

The global router's resource table gives M7 1,299,789 with M7 as the top
signal layer, about the spine's share of the die, and 2,589,015 once M9 is
open. Probes that read the router's gcells after the route show why: with
M7 as the top signal layer, no gcell over the four lanes has free M7 (nor
M2 to M6, which the lanes' abstract obstructs), while with M9 as the top
layer M7 over the lanes has 3 of 9 tracks free in most gcells. Free M7
along a row at y = 300 um, one character every sixth gcell (3.42 um), a
dot for none::

  M7 top:  7..............................................4263.533434434213122..2113.1232231..............................................
  M9 top:  7333.33133.331333333333.33.33.33.333333333233.32456.3546341141431253131123132311633.33.33.33.333333333233.33133.333333333333.33

The lanes' abstract obstructs M1 to M6 only. Opening M8 to signals at no
capacity (adjustment 1.0), so that M7 is no longer the router's top layer
(``PROBE_TOP=M8 make grt-probe``), gives M7 the 1,964,629 of the M9 case
with no demand on M8. The overflow before rip-up only falls from 7,567 to
6,998 (M3 3,745, M5 1,993), but it moves: the entries at capacity 0 fall
from 1,137 to 109, and the overflow leaves the lanes' pin edges for the
spine's middle and its south end::

  y\x        0    50   100   150   200   250   300   350   400
  400        0     0     0     0     0     0     0     0     0
  350        0     0     0     0     0     0     0     0     0
  300        0     0     0     0     7     1     0     0     0
  250        0     0     0    11    48   158     0     0     0
  200        0     0     0    25  1670   753     0     0     0
  150        0     0     0    12   473   298     0     0     0
  100        0     0     0     6   354     0     0     0     0
  50         0     0     0     0  1364     0     0     0     0
  0          0     0     0  1351   463     0     0     0     0

With the stage's 100 iterations on that setting the route was still
iterating at iteration 24 after about 30 minutes of routing, the pace of
the stage's own run, and was stopped.

Where the route gets stuck: the stage's own settings with 30 extra
iterations and ``-allow_congestion`` (scratch script, 51 minutes of
routing) leave 672 of overflow (M2 104, M3 146, M4 140, M5 99, M6 106,
M7 77), none of it at capacity 0 and none at the lanes' edges any more.
All of it lies in one spot of about 22 x 11 um at the south edge, x 184 to
205 um and y 0 to 11 um, on the fabric pins' nets (``l2_rsp_data`` in
1,390 of the entries, ``line_data``, ``l2_req_addr``). The 1,086 fabric
pins stand on M5 and M7 at 2-track spacing between the output buffers,
a window of 77.3 um (2.4 um narrower than in run 64) that they fill to
77% at that spacing by count, and the plan (Flaxen-BVH architecture,
Floorplan) keeps their registers within 20 um of them.

The same 30 iterations with M7 over the lanes opened (M8 at no capacity,
58 minutes of routing) leave 732: 722 in the same spot and 10 at the lanes'
pin edges, in gcells of capacity 0.

Three other probes destroyed the lane master's obstruction boxes before
the route (on M6 only, then on M1 to M6) or took the floorplan's 11
placement blockages out, and read the same overflow. The lane master is
frozen in the database (``isFrozen`` is 1), and whether its boxes were in
fact removed was not checked, so the first two decide nothing.

The top's detailed route, final stage, flat timing, GDS on the ECO lane and
sign-off were not run. Candidates for the next run, none tried through a
route: room for the fabric pins' escape at the south edge, where the route
gets stuck (a wider pin window, such as the output buffers moved off the
edge so that the pins can run under them, or a partial placement blockage
over the escape); M7 over the lanes opened to the global router as above,
for the overflow at the lanes' pin edges that the iterations clear; and
the spine's width, which the die area limit took from 121.176 to 118.746
um while the lanes and the channel fix the die's height (the channel holds
the 153 command pins at 2-track spacing on M4 and M6, so by count it cannot
shrink at that spacing).

Run 68: the top with hold cells
-------------------------------

Why the spot fills
~~~~~~~~~~~~~~~~~~

Scratch reads of run 67's clock stage database, 4 threads each. Cell area
in 5 x 5 um bins as a share of the bin, x from 170 um to the east, y from
the south edge (the output buffers stand at x 160.1 to 176.8 and 258.1 to
274.8 um)::

  y\x  170 175 180 185 190 195 200 205 210 215 220 225 230 235 240 245 250 255
   10    .   .  25  62  65  80  92  91  75  69  79  57  65  59  18   .   .   .
    5    .   3  75 100 102  99 100  99  91  85  85  64  60  58   9   .   .   .
    0    .   1  61  91  87  82  91  80  83  87  80  82  77  59  55  12   1   .

Between x 177 and 215 um and below y = 10 um stood 1,834 hold buffers
(133.7 um2 of cells) beside 307 flops, 288 input buffers and 44 output
buffers. Following each fabric input from its pin to its register: 496
inputs had 6 hold buffers, 29 had 5 and one had 3, 3,124 in all, each a
``BUFx2``. A fabric input's hold counts from the port's reference (the
register nearest the mean clock arrival, at the early derate) to its
register at the late derate, over a clock path of about 520 ps at FF; the
worst of them, ``l2_rsp_data[2]`` to ``u_fabric.line_data[2]``, read its
reference at 491.5 ps and its register at 568.0 ps, and six ``BUFx2`` of
11.6 to 12.7 ps each left it at -7.5 ps.

The kit's hold cells give more delay for their area: ``HB4xp67`` 33.8 ps
at FF for 0.102 um2, ``BUFx2`` 12.8 ps for 0.073 um2 (Liberty, smallest
load and slew). The flow bars them with every other fractional-drive cell
(``*xp*``). A hold repair on run 67's clock stage with the four hold cells
freed (scratch, a 40 ps margin, stopped at 101 buffers) inserted
``HB4xp67`` only, with and without the resizer's buffer pruning.

The clock stage and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``473e1ed`` frees ``HB1xp67`` to ``HB4xp67`` at the end of the top's
``block_clock.tcl``, for the clock stage's repairs that follow it. ``make
top`` at 8 threads on that commit ran the clock stage again from run 67's
placement (2,506 s)::

  cells 171615   flops 23676   buffers 33378   slvt_pct 9.9   utilisation_pct 86.1
  slow_setup_wns_ps -185.1   slow_setup_tns_ps -500617.8
  slow_hold_wns_ps -17.9   fast_hold_wns_ps -29.9

Hold repair reported 3,474 hold buffers (RSZ-0032; run 67: 8,131) and
stopped with RSZ-0064 at -32.1 ps by its own measure; the database holds
4,111 cells named ``hold``, all ``HB4xp67``, and repair_design used none.
The worst hold endpoints are fabric input registers (``u_fabric.line_data``,
-29.9 ps). On ``l2_rsp_data[319]`` one ``HB4xp67`` gives 42.9 ps at FF and
108.4 ps at SS, and the path keeps 54.5 ps of setup at SS, less than a
second one costs: the cell's step is too coarse for the window between
setup and hold that these inputs have. A scratch hold repair on this
database with ``HB1xp67`` alone freed
took the worst hold from -29.9 to -10.6 ps with 944 ``HB1xp67``, and
stopped with RSZ-0064; it is in no stage.

``make grt-probe`` on this clock stage: 6,034 of overflow before rip-up
(run 67: 7,567), 1,034 entries at capacity 0, and none left in the 50 um
bins along the south edge, where run 67 had 1,525::

  y\x        0    50   100   150   200   250   300   350   400
  300        0     0     0     0     1     1     0     0     0
  250        0     0     0    42    35   316     0     0     0
  200        0     0     0   210   840  2031     0     0     0
  150        0     0     0   238    26  1356     0     0     0
  100        0     0     0     6    14     0     0     0     0
  50         0     0     0     0   918     0     0     0     0
  0          0     0     0     0     0     0     0     0     0

The global route stage ended after 9 extra iterations (10 min 28 s of
routing) with no overflow, 50.1% of the resource used. Repair on its
parasitics put in 121 buffers on 85 slew misses, and the antenna check
found none. Its report: setup -241.8 ps at SS, worst at
``u_obuf1.u_ram/wd_in[60]``; hold -107.6 ps at FF, worst at a lane input
register of the crossbar (``g_port[1].u_port.xi_data[237]``; run 64 read
-68.9 ps at this stage).

Detailed route and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make top`` went on through detailed routing (4,853 s, up to
27.7 GB), the ECO stage, which at the top only extracts (330 s), and the
final stage (381 s). The router's passes left 65,032, 12,123, 9,861, 322,
11 and 0 violations; 2,032,887 um of wire and 2,186,330 vias. The
antenna check found none. The final stage's report::

  cells 171736   flops 23676   buffers 33499   slvt_pct 9.9   utilisation_pct 86.1
  slow_setup_wns_ps -225.9   slow_setup_tns_ps -796204.3   slow_hold_wns_ps -33.0   fast_hold_wns_ps -79.2
  slow_clock_mean_ps 749.5   fast_clock_mean_ps 460.2

Run 64 routed at -293.9 ps (TNS -1,101.2 ns), hold -62.0 ps at SS and
-93.1 ps at FF. The worst setup endpoint is a crossbar input register of
lane 3 (``g_port[3].u_port.xi_data[87]``), then a packer context's index;
the worst hold endpoints are lane 1's crossbar input registers
(``g_port[1].u_port.xi_data[237]``, -79.2 ps at FF). The picture of the
routed top is ``doc/images/flaxen_bvh_routed.png`` (``build/flaxen_bvh/6_final.png``).

Two clock paths, read at global route on the stage's database (scratch,
``estimate_parasitics -global_routing``), show where these misses come from;
neither was changed in this run:

- Lane 1's crossbar input registers sit behind a copy of their port's data
  gate (``gate_copy_1``, at x 240.5, y 182.2 um), fed from
  ``clkbuf_leaf_21_clk`` at y 323.2 um, 115 um away; the first delay
  buffer at the far end of that leaf wire reads 169.7 ps at FF. Their clock
  arrives 176 ps after that of the crossbar register that launches into
  them (-107.6 ps of hold there).
- ``u_obuf1``'s SRAM is clocked at 465.3 ps (SS, after its delay buffer)
  while one of its write-data drivers, ``u_fabric.response_tag_q[1]``,
  is clocked at 642.4 ps behind nine delay buffers of the tree builder and
  the separate ``clk_regs`` tree (-240.9 ps of setup there).

Flat timing and the clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on run 68's final databases and run 67's lane (check
of ``bf19183``)::

  FLAT func slow setup worst -225.9 ps total -797165.6 ps
  FLAT func slow hold worst -33.0 ps total -713.5 ps
  FLAT func fast hold worst -84.8 ps total -36160.9 ps
  FLAT shift slow setup worst 632.3 ps    FLAT shift fast hold worst -84.8 ps
  FLAT func slow parasitics unannotated 0 partial 0 unloaded 512
  FLAT func slow registers 60568 clocked 60568

It fails on timing alone, as run 64's did (-293.9 ps, hold -79.3 ps at SS
and -104.6 ps at FF). ``make flat-timing-eco``, with the parity ECO's lane
in all four places: setup -225.9 ps at SS, hold -33.0 ps at SS and
-83.9 ps at FF, 60,572 registers, all clocked, 480 unloaded drivers; it
fails on timing alone too. ``make clock-report``: the top's 23,389
registers of ``clk`` at 749.5 ps mean at SS (700.7 to 860.8) and 460.2 ps at
FF (439.5 to 562.2), the lanes' registers at 725.5 and 429.6 ps, 24.0 and
30.5 ps before the top's.

Sign-off of run 68's top
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/flaxen_bvh.toml`` on commit ``bf19183``, in three
runs side by side, each with ``--out`` of its own: every check but drc and
routing (``-j 6``), drc alone (``-j 4``) and routing alone. The first
routing run (``-j 2``) stopped with an error: its tile 17 was killed by
the kernel's out-of-memory killer at 9.7 GB, with the other runs and flat
timing beside it, so it decided nothing; it was run again alone at
``-j 1``. Results of the first run::

  PASS  lock, size, bench (16 of 16), design, structure, coverage, equiv,
        placement, crossings, grid, gatesim (24 of 24), mutants, lvs,
        parasitics, corners, power
  N/A   rebuilt (no view listed), antenna (the kit has no antenna rules)
  OPEN  slack        28 of 36 items passed
  OPEN  electrical   7 of 13 items passed

- slack: setup -225.9 ps at SS in ``func`` (10,749 of 48,639 endpoints,
  795.6 ns), worst from a crossbar queue slot into
  ``g_port[3].u_port.xi_data[87]``; output setup -20.4 ps at
  ``l2_req_valid`` (2 of 453 endpoints); met at TT and FF. Hold -33.0 ps
  at SS, -60.5 ps at TT and -76.5 ps at FF (834 endpoints, 17.05 ns), the
  same in ``shift``, worst from ``u_crossbar.last_key[0][20]`` into
  ``g_port[1].u_port.xi_data[20]``.
- electrical: slew over 0.32 ns on 61 pins at SS, 12 at TT and 7 at FF in
  both modes (worst 0.390 ns at ``scan_in_11_buffer/Y``; at TT
  ``tree_delay_buffer_62/A``, the far end of the 115 um leaf wire above).

Later in the first run: exceptions, constrained, sdc and macros pass, and
clocks stands open (14 of 16 items): clock slew at TT 89.9 ps against 60 ps
at a packer context slot register behind its gate, 83 of 23,517 clock pins
over, in both modes (run 64: 135.3 ps, 888 pins); port skew passes at every
corner (run 64: 60.8 ps at FF against 50 ps). The static drop check ran
104 minutes in one OpenROAD process and stands open: 3.274% on VDD at
``u_lane3`` (355.8, 103.1 um) and 2.911% on VSS at ``u_lane0`` against the
top's 2.0% (run 64: 2.977% and 2.893%). Goals failed on a stale row: the die
area (179,993.7 um2) is within its limit, so nothing failed under the
pending row for it, which is now removed. Levels stays open on the lane's
OPEN verdict and record on the missing row. The run's verdict::

  SIGNOFF FAIL flaxen_bvh (not signed off): 20 passed; failed: goals; open: ir, slack,
  clocks, electrical, levels, record; not applicable: antenna, rebuilt, faults;
  not run: rtl, frozen, routing, drc

``rtl`` and ``frozen`` were left out of the list given to ``--only`` by
oversight, and were run afterwards on their own (``-j 4``): ``PASS rtl 6 of
6 items passed`` (520 s, compared with ``scan_en`` at 0), and ``frozen`` is
N/A, since the configuration freezes nothing. drc and routing passed in
their own runs.

The drc run: ``PASS drc 3 of 3 items passed`` (7,713 s), on 370 of the
die's 1,848 windows, with the SRAMs taken as their LEF pins and 241,578
markers in 17 rules that stock blocks break too. The routing run alone at
``-j 1``: ``PASS routing 6 of 6 items passed`` (3,360 s). ``make scan-shift-top`` on run 68's final database with the
lanes' netlists: ``SCAN-SHIFT PASS: 21 chains shifted for 6360 clk and 640
ring_clk cycles`` (2,176 s), and its break failed as it must (chain 0, 4,046
of 4,046 bits wrong). ``make eco-top`` streamed the top's GDS with the ECO
lane (75 s).

Checks on the sources
---------------------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on commit
``251e023``: the lane 5 passed (coverage 100% of lines and branches, mutants
26 of 30 and 15 of 20), the top 5 passed (99.6% and 97.9%, 27 of 30 and 19
of 20, survivors 0, 27, 29 and 109). ``make rtl-proofs`` passed all five
proofs, and each break failed. ``.ci/run`` on a clean clone of ``1115cef``
with an empty HOME: 11 passed in 44 minutes, beside the top's clock stage,
the ECO and the lane's sign-off.
