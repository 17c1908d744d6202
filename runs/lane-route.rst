Lane clock tree and routing
===========================

The lane was taken from its placed database (run 9) through the clock tree,
global and detailed routing, a timing ECO on the routed database, fill and
GDS, on 8 threads (``make lane``), with the lane RTL of ``f24d3ed``. Each
stage saves its database, and a stage is redone only when its inputs change.

Clock tree
----------

The tree is built with BUFx12_ASAP7_75t_L buffers and clock wires estimated
on M5. The tree builder would put the six SRAMs on a macro tree of their own,
so their clock pins are taken off before the tree and hung on the register
tree afterwards. Three ways of doing that were tried.

.. list-table::
   :header-rows: 1

   * - try
     - SRAM clock pin
     - result
   * - 1
     - on the net one buffer above the leaf of the nearest register
     - wrong: the nearest register could be behind another unit's clock
       gate, so ``u_node0`` was put behind the refit slot's gate; stopped
   * - 2
     - on a net of the SRAM's own gated tree, chosen by arrival only
     - the chosen nets lay far from the SRAMs: 276 ps of wire and 624 ps of
       slew at ``u_node0/clk``, hold -258 ps at the sort SRAMs' ``wd_in``
       before repair and -142 ps after 1,518 hold buffers
   * - 3
     - a BUFx12 beside each SRAM clock pin, fed from the net of the SRAM's
       own tree within 40 um whose fast-corner arrival is nearest to the mean
       arrival of the SRAM's driving registers less 40 ps and the buffer
     - every SRAM within 0.1 to 7 ps of its target, setup and hold met

From the log of try 3::

  clock: u_refit.u_node0.u_ram from clknet_0_refit_clk_regs, drivers at 247.2 ps, target 192.2 ps, off by 0.8 ps
  clock: u_sort_bank.g_sram\[3\].u_sort.u_ram from clknet_2_2_0_build_clk_regs, drivers at 246.5 ps, target 191.5 ps, off by 6.4 ps

The global routing log then showed ``scan_en`` driving 9,310 pins
unbuffered. Case analysis holds it in both modes, so neither ``buffer_ports``
nor ``repair_design`` had touched it, and in ``shift`` its slew would break
the limits. The placement stage now gives it a port buffer and repairs it
with the case analysis lifted (175 buffers), and the lane was placed again
from there.

Hold repair at the tree inserted 9,144 buffers (3.8% of the area), nearly all
on the scan paths from one flip-flop's ``QN`` to the next one's ``SI``.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - slow setup WNS
     - fast hold WNS
     - slow mean clock arrival
   * - placed (run 9)
     - 60,923
     - 0 (+62.1)
     - -0.4 (ideal clock)
     -
   * - clock tree, estimated parasitics
     - 71,111
     - 0
     - 0
     - 451 ps
   * - global route
     - 71,313
     - 0
     - 0
     -

Routing and timing ECO
----------------------

Global routing on M2 to M6 (adjustments 0.3, 0.25, 0.2, 0.2 and 0.2) had no
overflow, and detailed routing ended with no violation after 64 iterations at
most (17,759 after the first, 2,052 after the second). Timed with extracted
parasitics and the built tree, the routed lane missed hold by up to 124 ps at
the slow corner and 86 ps at the fast one, at the ``SI`` pins of the first
flip-flops after the ``scan_in`` buffers and at a few port registers, since
the extracted tree is faster than its estimate (mean arrival 269 ps against
451 ps at the slow corner) and the port budgets count from that mean. The
global route stage had repaired with ideal clocks, because its session reads
the constraints before the tree is known to be built; that is a fault of the
stage script, still open.

A timing ECO stage (``flow/scripts/timing_eco.tcl``) repairs the routed
database: it reads parasitics that a separate session extracted (extraction
drops the router's patches from the database it reads), locks the placed
cells, repairs hold in two rounds and setup, legalises only the new and
resized cells, takes up the wires of their nets and routes again. The first
version extracted in its own session, and its detailed routing counted over
a million violations in its first iteration before it was stopped. The first
hold round left -41.5 ps at ``ctl_root_index[10]/SI`` ("Unable to repair all
hold checks within margin"); the second inserted 74 more buffers and reached
+15 ps (1,464 new or resized cells in all).

Reading the routed lane back with its SPEF shows the SRAM clock buffers
slower than assumed: ``ram_clock_1`` takes 75.7 ps at the fast corner into
the SRAM's clock pin, against the 15 ps that the stage allows for it, so
``u_node1`` is clocked about 50 ps after its driving registers instead of
40 ps ahead, and its hold is met by hold buffers (+9.6 ps at ``wd_in[52]``).
The buffer delay in the clock stage is a fault to correct in the next
clock tree run.

The same routed lane timed with parasitics extracted within the final
stage's own session gave a mean slow-corner clock arrival of 269 ps and hold
misses of up to 96 ps; read back from the written SPEF in a fresh session it
gives 450 ps and hold met, as the ECO stage had measured. The final stage now
extracts in a session of its own and reads the SPEF back, as sign-off does.

The first full sign-off run stopped in every check that reads the netlist:
the clock stage names each SRAM clock buffer after its net
(``ram_clock_0``), and Yosys refuses a cell and a wire of one name. The final
stage now gives such cells a suffix before the database and the netlist are
written.

The project's clock report on the routed lane (``tests/clock_report.tcl``
with ``STAGE=6_final``, its SPEF read back)::

  pins           count  slow mean  slow min  slow max  fast mean  fast min  fast max
  clk registers   9256      449.5     412.0     477.7      253.5     229.9     280.1
  clk SRAMs          6      468.2     435.7     507.6      276.9     259.3     305.5

The registers' arrivals spread over 66 ps at the slow corner, and the SRAMs
are clocked on average 19 ps after the registers' mean, not ahead of it as
planned, for the buffer delay given above.

The global-route stage was corrected afterwards to time with the built tree
(commit after ``4a0b266``); the lane of runs 12 and 17 was made before that
correction and has not been rebuilt with it.

Run 20: rebuild with measured SRAM clock buffers and slew margins
-----------------------------------------------------------------

``make lane THREADS=8`` from an empty build folder, about 2 h 20 min to the
views. 6_final.summary: 71,968 cells, 14,089 buffers, 15.7% SLVT,
58.2% used, setup and hold WNS 0.0 at both corners on the flow's read-back of
its own SPEF, mean clock insertion 449.2 ps SS and 249.3 ps FF. At the clock
stage (fast corner) the SRAMs' clock arrivals stood at 204.6 ps against a
target of 207.2 (node 0) and 222.6 against 211.3 (node 1); the sort SRAMs
came about 7 ps ahead of their drivers' mean instead of the planned 40 ps,
which the sign-off's hold (+10.0 ps) and setup (+2.2 ps) tolerate but which
stays open against the clock plan.

Run 36: rebuild after the settings change
-----------------------------------------

Commit ``6add163`` moved the clock tree's options and the setup repair after
the tree into each level's settings, which changes the inputs of every lane
stage, so ``make lane`` with 8 threads rebuilt the lane from the floorplan in
62 minutes. The lane keeps its own repair (``-repair_tns 100``) and no tree
options. It gave 71,968 cells again, and its final database hashed as run
24's, so the views were not written again and the top's stages kept their
stamps. Sign-off was not run again: run 26 read the same database, while
the GDS, DEF and SPEF written from it this time have not been signed off.

Run 43: rebuild after the routed hold setting
---------------------------------------------

Commit ``09e98c1`` made hold repair after routing a level setting
(``routed_hold_repair``, 1 for the lane), which changes the inputs of every
lane stage. ``make lane`` with 8 threads rebuilt the lane from the floorplan
in a scratch clone of commit ``e056826`` with a build folder of its own
(about 60 minutes, on 7 processors beside the top's routing). Every database
from placement to the final one, the DEF, the netlist, the LEF and the three
Liberty views hashed as those in the project's build folder; the SPEF and
the GDS differ only in the date that they carry. The clone's stage stamps
were then copied into the build folder, so that the lane's stages stand as
built from the current files. Sign-off was not run again on the lane.
