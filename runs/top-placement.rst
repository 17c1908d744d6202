Top placement
=============

The top was taken to detailed placement on 8 threads with the top RTL of
commit ``902d677`` and four placed lane abstracts (LEF and a timing model for
each corner, each written in a session of its own from the lane's constraints
without ``set_driving_cell``). The die is 461.54 x 413.88 um: two lane columns
of 158.06 um, a spine of 145.42 um set by the top's own synthesised area at 53%,
and a channel of 9.96 um between the north and south lanes.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - floorplan
     - 49 s
     - lanes NW R0, NE MY, SW MX, SE R180
   * - power grid
     - 41 s
     -
   * - scan swap
     - 35 s
     -
   * - pins
     - 299 s
     - 1,086 ``l2_`` pins south, 153 west, 43 ``scan_`` north
   * - global placement
     - 3,942 s
     - routability congestion 1.05
   * - scan stitching
     - 36 s
     -
   * - detailed placement
     - about 20 min
     - 287,915 cells, 52,775 buffers, 5.3% SLVT

From the placement report::

  slow_setup_wns_ps -1464.7
  slow_setup_tns_ps -3715917.5
  slow_hold_wns_ps 0.0
  fast_hold_wns_ps -0.2

The top misses the period by 1.46 ns, far outside the 50 ps allowed at this
stage. The worst paths start at the packer's node contexts (for example
``u_packer.g_context[0].u_context.done``) and run through the arbitration of
reads and pops across all 16 contexts and the assembler's child select, about
2.4 ns of logic and wire across the spine, with long chains of placement
buffers. Timing-driven global placement already reported a worst slack of
-1.25 ns, so the cause is logic depth in the packer's RTL and its spread over
the spine, not the placement. The first setup repair, on the worst 10% of 7,052
failing endpoints, was stopped, since buffering cannot remove that depth.

The fix belongs in the packer: pipeline the context arbitration and the
assembler's child select, and keep each lane's contexts local to the part of
the spine that faces that lane. That is an RTL change with a new pack cycle
count, and it has not been made. The top's placed timing is listed as open.

Rerun on the final RTL
----------------------

With the RTL of commit ``fa11c50`` (the packer's one-box fix and the
part-select rewrite included) the top synthesises to 138,520 cells in 24
minutes, so the spine shrinks to 92.34 um and the die to 408.46 x 413.91 um.
Detailed placement without setup repair gave::

  cells 156966
  slow_setup_wns_ps -1063.4
  slow_setup_tns_ps -4199393.5
  fast_hold_wns_ps 0.0

Of 7,704 failing endpoints, 7,210 lie in the packer. The worst path runs from
a context's ``order`` register to ``u_packer.g_list[3].u_list.entry``, 29 logic
cells and 16 buffers on nets of fanout up to 31 across the spine. With wire
delay ignored the same netlist still misses by 408 ps, so the cause is logic
depth. Smaller groups fail in the output buffers (up to -470 ps), the lane port
registers (-560 ps) and the fabric interface (-447 ps). Global placement left
39% of the routing tiles overflowed (congestion 1.09), a routing risk. The
``l2_`` registers lie a median 27 um (inputs) and 23 um (outputs) from their
pins, so the 20 um rule is not met yet; 139 ``l2_req_data`` bits are constant
and have no register.

.. list-table::
   :header-rows: 1

   * - figure
     - ``902d677``
     - ``fa11c50``
   * - synthesised cells
     - 266,487
     - 138,520
   * - placed cells
     - 287,915
     - 156,966
   * - slow setup WNS (ps)
     - -1,464.7
     - -1,063.4
   * - spine width (um)
     - 145.42
     - 92.34

Placement with the pipelined packer
-----------------------------------

The top RTL of commit ``4a105a4`` (the pipelined packer, see the packer
pipelining record) synthesises to 150,855 cells in 13 minutes. It was placed
on the floorplan of the congestion record (spine at 44% of the top's own area,
output buffers on the south edge) and on the placed lane's abstract (LEF and a
timing model for each corner from the lane's detailed placement), with setup
repair at detailed placement, on 6 threads. The stage scripts were run one
after another outside make, into a build folder of their own, while the lane
was being routed; the make flow places the top on the routed lane's views.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - spine 119.77 um, die 435.89 x 413.91 um
   * - global placement
     - 26 minutes; timing-driven worst slack -550 ps
   * - detailed placement
     - setup repair on 9,012 failing endpoints, from -577.3 ps to -307.8 ps,
       32 minutes

From the placement report::

  cells 161868
  slvt_pct 8.8
  slow_setup_wns_ps -307.2
  slow_setup_tns_ps -1429315.9
  fast_hold_wns_ps -0.1

The top still misses the period by 307 ps, against -50 ps allowed at this
stage. The worst path no longer spreads over the spine: it runs from
``u_packer.growing_flight`` through the pop decision and the list pop to
``u_packer.g_list[1].u_list.entry`` through 26 logic cells and 14 placement
and repair buffers, almost all SLVT already. Its logic depth is the stack limit's accounting
(``growing_flight`` and ``load``) and the pop that it allows, in one cycle. The
next fix is one more register in that loop, which the pack cycle model puts
at 100 to 200 more pack cycles, against 31 left in the cycle budget; it has
not been made.

A clock tree run on this placement (``flow/scripts/clock_tree.tcl`` on the
placed lane's timing views and the routed lane's mean insertion, 7 threads)
built the register tree with a mean arrival of about 1,010 ps at the slow
corner, hung the three SRAMs within 1 to 7 ps of their targets, and balanced
the lane branches in five rounds with 22 delay buffers::

  clock balance: registers 1010.1 ps, lane registers 777.7 ps, offset 232.4 ps, 15.0 ps a buffer
  clock balance: registers 1007.5 ps, lane registers 1138.6 ps, offset -131.1 ps, 24.2 ps a buffer
  clock balance: registers 1112.4 ps, lane registers 1110.4 ps, offset 1.9 ps, 24.1 ps a buffer

Its setup repair then worked on 13,385 failing endpoints for over 50 minutes
without finishing and was stopped, so the top has no clock tree database.
With the top 307 ps short of the period, repair at the tree cannot close it;
the RTL change above comes first.

Runs 19 and 22: pop accounting formed ahead of the pop, registered list top
---------------------------------------------------------------------------

Commit ``9b77ab7`` formed the next values of ``load`` and ``growing_flight``
for both outcomes of the growing pop and registered the fallback's flags; the
twelve bench runs print the same lines as before. Synthesis gave 145,827
cells (795 s). Run 19 placed it in a scratch folder on run 12's lane views
(7 threads): 155,634 cells, slow-corner WNS -150.7 ps, TNS -522.4 ns, fast
hold -94.8 ps before the tree. Before repair, the worst paths ran from the
lane list's ``top`` through the 64-entry read multiplexer (about 300 ps) into
the growing pop, so commit ``f575a14`` registered the list's top entry,
proven equal to the entry at ``top`` by ``tests/rtl_change/list_top``.

Run 22 is that commit through ``make`` (8 threads) on the views of the rebuilt
lane (run 20). Synthesis: 146,257 cells (730 s); global placement 1,365 s,
detailed placement and repair 836 s. From the placement report::

  cells 155504
  slvt_pct 6.2
  slow_setup_wns_ps -237.7
  slow_setup_tns_ps -918794.6
  fast_hold_wns_ps -34.8

The list's read multiplexer is gone from the worst paths, but the slack is
worse than run 19's. The worst path now is a loop of logic depth, not of
wire: ``u_packer.load`` through the four ``room`` comparators, the sixteen
contexts' resume choice and ``resume_reserve``, into ``load_settle`` and back
to ``load`` (about 30 cells, 1,180 ps, two placement buffers). The next
endpoints are ``single_growing``, a context's ``index`` and ``follow_class``
and ``g_port[3].u_port.xi_data`` (-215 ps each). The loop needs the room test
one cycle ahead of the choice that spends it (room registered against the
largest reservation that one cycle can add), whose cycle cost the pack model
has to give first; it has not been made. The placed top stays 188 ps outside
the -50 ps allowed at this stage.

Runs 23 and 25: registered room flags
-------------------------------------

Commit ``fbb30ed`` moved the pack accounting into ``bvh_packer_load``. The
room flags of the stack limit are registers, formed each cycle for every
step the cycle can take and selected by the pop or continuation that
happens; the counts of growing nodes in flight and the fallback's flags are
formed the same way. The k-induction proof ``tests/rtl_change/load_room``
shows the new accounting equal to the old one, and the twelve bench runs
print the same figures (``build_cycles`` 6,934, ``conflict_cycles`` 465,
``equal_build_cycles`` 6,441).

Run 23 judged the change before the top was synthesised: the packer alone,
synthesised with the top's settings and timed at the slow corner without
wires, derates or uncertainty, in a scratch folder. This is a measure of
logic depth only:

.. list-table::
   :header-rows: 1

   * - packer RTL
     - cells
     - worst arrival (ps)
     - worst endpoint
   * - ``8a0e449``
     - 112,147
     - 922
     - ``load``
   * - room flags registered
     - 114,055
     - 782
     - ``single_growing``
   * - ``fbb30ed`` (counts in flight too)
     - 117,057
     - 737
     - a context's ``bundle_count``

The top on ``fbb30ed`` synthesises to 149,450 cells (421 s). Run 25 placed it
by ``make`` on the views of the lane rebuilt in run 24 (8 threads; global
placement 722 s, detailed placement with repair 901 s)::

  cells 155460
  slvt_pct 9.2
  utilisation_pct 84.8
  slow_setup_wns_ps -101.9
  slow_setup_tns_ps -67835.5
  fast_hold_wns_ps -35.5

The loop through ``load`` is gone, and the slack improves by 136 ps and the
total by a factor of 13. It still misses the -50 ps allowed at this stage by
52 ps. Of the 2,873 failing endpoints, 392 are worse than -50 ps. Grouped by
start and end (a scratch report of the placed database):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - crossbar queue slots (``u_crossbar...value``)
     - a context's ``index`` and other record registers
     - 661
     - -101.9
   * - ``u_control.phase`` (the pack phase gating responses)
     - a context's ``index``
     - 229
     - -87.8
   * - a context's ``follow_class``
     - the group's held record (``slot_box`` and others) and the contexts'
       ``parent_box`` and ``out_index``
     - 1,005
     - -64.3
   * - ``u_load.single_growing``
     - the lane lists' ``entry`` and ``top_entry``
     - 573
     - -54.5
   * - other
     - other
     - 405
     - -66.6

The worst path is a read response: a crossbar queue slot, through the tag
decode of the response bus (about 330 ps), a long wire to the contexts, and
the context's expansion choice, which compares the arriving record's size
class with the held ones in the same cycle, into the expanded child's
``index``. A register on the response costs a cycle of every read's round
trip, which the cycle budget (31 cycles left) does not allow. The next fixes
are logic-only: a copy of the pack-phase flag registered beside the packer,
and the expansion choice formed for each arriving slot ahead of the record.
Neither has been made.

Run 32: registered phase flags
------------------------------

Commit ``9e7300e`` makes the four phase flags that open the coarse clock
gates registers of the control, set with the phase, in place of decodes of
``phase`` at the top (the reason is the gate enable of clock tree run 29). The
top was synthesised and placed again by ``make`` with 8 threads, on the lane
views of run 24, with the constraints of ``6934597``::

  cells 154708
  flops 23646
  slvt_pct 10.8
  utilisation_pct 84.7
  slow_setup_wns_ps -72.0
  slow_setup_tns_ps -147961.0
  fast_hold_wns_ps -34.8

Synthesis gives 149,014 cells, and the four flag registers stand beside the
three phase bits (``u_control.load_phase`` and so on), not merged with them.
The worst slack improves by 30 ps and misses the -50 ps allowed at this stage
by 22 ps; the total gets worse, since 4,000 endpoints now fail against 2,873.
Grouped by start point (a scratch report of the 4,000 worst endpoints):

.. list-table::
   :header-rows: 1

   * - from
     - endpoints
     - worst (ps)
   * - ``u_control.pack_phase``, through the response gating into a
       context's expansion and follow choice
     - 379
     - -72.0
   * - ``u_packer.u_load.single_growing``, the loop through the pop decision
     - 2,812
     - -70.8
   * - crossbar queue slots (``u_crossbar...value``, ``read_slot``)
     - 589
     - -69.9
   * - a context's ``child_count`` and ``follow_class``
     - 180
     - -65.1
   * - other (collector, assembler, lane ports, fabric tag)
     - 40
     - -61.9

The flag register drives the gate, the four response valids, the output
buffer's selects and the crossbar, and placement buffers it three times
(152 ps to the first gate of the response decode). Its paths now end where
the queue slots' do, in the expansion and follow choice, so the restructured
choice below serves both. The load loop through ``single_growing`` has grown
from 573 to 2,812 endpoints at about the same slack.

A restructured expansion and follow choice (each case of arriving slot
formed ahead of the record, the late node write only selecting) was written
in a scratch clone and proved equal to the present context by k-induction.
Synthesised alone without wires, it moves the context's worst slack from the
late response inputs from -560 to -414 ps, for about 12% more cells a
context. Placed at the top it was worse (run 35) and is not in the RTL.

Run 35: the restructured expansion choice, placed (scratch)
-----------------------------------------------------------

The restructured expansion and follow choice above was synthesised and
placed as in run 32, in a scratch folder on a branch of ``4b09d25``, with 8
threads::

  synthesis: 152,848 cells (149,014 in run 32)
  cells 159502
  slvt_pct 11.0
  utilisation_pct 84.6
  slow_setup_wns_ps -109.4
  slow_setup_tns_ps -338466.3
  fast_hold_wns_ps -35.3

It is worse than run 32 by 37 ps and more than doubles the total. The worst
endpoints move to the lane lists, the load counts and ``start_class``
(-109.4 to -104.2 ps), with the contexts' ``follow_lane`` among them: the
3,800 extra cells in the sixteen contexts lengthen the spine's other paths
more than the earlier choice shortens its own. The change was dropped; the
pre-screen without wires (-560 to -414 ps) did not predict placement here.

Run 45: repair rounds on the legal positions (scratch)
-----------------------------------------------------

The placement stage ran one ``repair_timing -setup -repair_tns 100`` ahead of
legalisation. On run 32's database that repair took the worst slack from
-262.9 to -73.7 ps in 2,000 moves, with no area added, and then stopped::

  final | 17 | 1754 | 99 | 14 | 120 | +0.0% | -73.689 | -31628.3 | -155911.2 | 5110 | u_packer.u_load.single_growing$_SDFF_PP0_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

The same repair, called again on the placed database of run 32 with fresh
placement parasitics, went on from there. Each round below is a repair
followed by ``detailed_placement``, read after legalisation, in a scratch
folder with 4 threads:

.. list-table::
   :header-rows: 1

   * - round
     - WNS (ps)
     - TNS (ns)
     - endpoints failing
     - moves of the round
   * - 1 (run 32)
     - -72.0
     - -148.0
     - 5,001
     - 1,754 resized, 99 buffers
   * - 2
     - -50.8
     - -46.4
     - 2,871
     - 1,677 resized, 86 buffers, 7 clones
   * - 3
     - -48.4
     - -22.2
     - 2,044 before legalisation
     - 2,279 resized, 442 buffers, 49 clones

Legalisation after each round cost 2 to 4 ps. The repair's moves are sizes
and thresholds first, so each round ends where the next size of the worst
cells no longer helps on the parasitics it started from, and a round on the
moved cells finds new ones. The third round took about 40 minutes on 4
threads, most of it in required-time updates (a stack of the process showed
``Search::findRequireds`` under ``repairSetup_Legacy``). The placement stage now
repeats the repair and legalisation for ``placed_repair_rounds`` rounds, 3 at
the top and 1 in the lane, whose databases are unchanged by it (a scratch run
of the lane's placement and global route stages with the new scripts gave
files with the same hashes as run 43).

Run 46: the top placed again with three repair rounds
-----------------------------------------------------

The top was synthesised and placed again by ``make`` with 8 threads on commit
``1473a94`` (assertions checked from the first reset, no logic change), with
three repair rounds in the placement stage and the lane views of run 24.
Synthesis gave 148,409 cells in place of 149,014, with the same 23,516
registers, since the assertions' text moved the mapping; the die follows the
synthesised area (434.86 x 413.91 um, spine 118.75 um). The repair rounds,
read from the stage log::

  round 1  final | 19 | 1686 | 84 | 8 | 50 | +0.0% | -139.111 | -52688.1 | -345208.4 | 6077 | u_packer.g_list[3].u_list.total
  round 2  final | 14 | 1694 | 64 | 7 | 91 | +0.0% |  -88.874 | -35950.3 | -216910.0 | 5520 | u_packer.g_list[2].u_list.total
  round 3  final |  1 | 1591 | 27 | 2 | 46 | +0.0% |  -77.233 | -32621.3 | -169017.8 | 4995 | u_packer.g_list[2].u_list.count

and the stage's summary after legalisation::

  cells 155410
  slvt_pct 11.1
  utilisation_pct 84.9
  slow_setup_wns_ps -73.3
  slow_setup_tns_ps -151094.7
  fast_hold_wns_ps -35.7

This netlist started from -459.3 ps before repair, against -262.9 ps for run
32's, and the three rounds brought it back to where run 32 had been after one
(-72.0 ps). The worst endpoints by start point (a scratch report of the 3,000
worst endpoints):

.. list-table::
   :header-rows: 1

   * - from
     - endpoints
     - worst (ps)
   * - the lane lists' ``top_entry`` (reservation and size bits) through the
       pop decision
     - 1,113
     - -73.3
   * - crossbar queue slots, through the response decode into the contexts
     - 641
     - -67.9
   * - ``u_packer.mode_s_lane`` and ``single_growing``, the fallback loop
     - 969
     - -66.6
   * - the lists' ``pending_count``
     - 142
     - -64.4
   * - a context's ``child_count``, ``u_control.pack_phase``
     - 116
     - -62.3

These are the groups of runs 25 and 32. The target of -50 ps at this stage
has now missed in three different attempts: the registered phase flags (run
32, -72.0 ps), the restructured expansion choice (run 35, -109.4 ps) and the
repair rounds (run 46, -73.3 ps; -48.4 ps on run 32's netlist in run 45).
Placement moves these paths by 50 to 200 ps between netlists of the same
function, so the margin has to come from the pop decision and the response
decode themselves: both need a pipeline stage, which changes the packer's
cycle behaviour and has not been made.
