Parity ECO
==========

The parity ECO (doc/eco.rst) goes into the routed lane that the frozen design
signs off. ``make eco`` applies ``eco/parity.patch`` to a copy of the RTL,
synthesises it for the sign-off's equivalence and gate-level runs, and runs
the ECO's stages on a copy of ``build/bvh_lane/6_final.odb``.

Run 52: the lane rebuilt from an empty build folder
---------------------------------------------------

The machine's build folder was empty, so ``make lane`` with 8 threads
rebuilt the lane on commit ``69ee831`` in 65 minutes (synthesis 2 minutes,
clock tree 9, detailed routing 21, timing ECO 24). The final summary equals
run 49's: 71,968 cells, 14,089 buffers, 15.7% SLVT, 58.2% used, clock
insertion 449.2 ps at SS and 249.3 ps at FF. A later ``make`` with
``THREADS=4`` on the command line rewrote the stamps of the first five
stages, since every stamp holds the thread count, and rebuilt them until it
was stopped in global placement. ``make lane`` with 8 threads then rebuilt
those five stages, and the global placement came out byte-identical to the
first, so no later stage ran again. The hand-off views now take a thread
count of their own (``VIEW_THREADS``) for that reason.

Run 54: the first ECO on the rebuilt lane
-----------------------------------------

``make eco`` with 8 threads on the scripts of commit ``09746ce``::

  eco: 412 cells added
  eco: new cells legalised within 3.40 um of their positions
  eco: 837 nets to route
  [INFO DRT-0199]   Number of violations = 0.

The patch stage took 13 minutes. Detailed routing of the changed nets
finished without a stop, with no violation and no antenna fault. The final
stage read -35.5 ps at SS (TNS -81 ps, 12 endpoints), on paths that the ECO
does not change: the worst is the chip enable of ``u_refit.u_node0``, whose
last two cells next to the SRAM's pins read 48.7 and 137.1 ps, where the
frozen lane met every path. The rerouted nets round the node SRAMs' pins,
and the neighbours that the router moved to clear its violations, slowed
them.

A first timing stage (``eco/parity_timing.tcl``, commit ``2c7324a``) swapped
9 cells to SLVT with the footprint kept and read +11.0 ps, and sign-off of
that database (``signoff run signoff/bvh_lane_eco.toml -j 6``, 25 passed)
failed on two causes:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - routing, lvs, parasitics
     - 26 of 73,432 signal nets open, every one at a swapped cell (for
       example ``place11242/A on M1 ... does not reach _064115_/Y``)
     - an SLVT cell's pins do not lie exactly where its LVT or RVT twin's
       do, so the old wires miss them
   * - slack
     - hold -2.7 ps at FF in both modes, one endpoint, the scan input of
       ``u_refit.g_slot[0].u_slot.m_address[3]`` from ``head_valid``
     - clock wires near the SRAMs moved in the router's repairs
   * - frozen, goals, equiv, gatesim, drc, ir, mutants
     - pass
     - the three goals: changed cells 0.6%, no cell moved, 8 removed

The timing stage now repairs hold as well, legalises only its new buffers,
and routes again every net of a swapped or new cell. On a scratch copy of
the patched database (6 threads) it swapped the same 9 cells and added 32
hold buffers (hold +15.0 ps at FF with the stage's margin), and the router
then stopped on a scan input next to a hold buffer that had lost its last
access point::

  [ERROR DRT-1231] Pin u_refit.u_leaf_queue.g_entry\[3\].value\[96\]$_DFF_P_/SI does not have access point

Routing again the 9,349 nets of every cell within 3 um of the 41 new and
swapped cells only moved the stop to the scan enable of
``u_refit.g_slot[1].u_slot.m_forward[97]``. The routing of every signal net
that followed reached its post-processing when the scratch run's one-hour
limit stopped it. The stage now routes every signal net again at the
router's first stop, as the frozen flow's timing ECO does, which makes the
patch's routing incremental only when the router does not stop.

Run 55: the ECO with hold repair and a full reroute
---------------------------------------------------

``make eco eco-views`` with 8 threads on the timing stage of commit ``bbdd595``
(every signal net routed again at the router's first stop)::

  eco: 9 cells swapped to a faster threshold, 32 hold buffers added
  eco: 90 nets to route
  eco: detailed route stopped (DRT-1231), so every signal net is routed again
  [INFO DRT-0199]   Number of violations = 7.

The stage took 35 minutes. The full reroute ended with 7 violations on M2
and M3 after its last iteration, and the final stage read -9.5 ps at SS
(TNS -24.3 ps), since the whole lane's wiring changed after the timing
repair. It was not signed off. The timing stage now legalises its new
buffers a site apart from their neighbours, so that no new buffer abuts a
flip-flop's scan input.

Run 56: new buffers a site apart
--------------------------------

``make eco eco-views`` with 8 threads on commit ``127170b``. The hold
buffers stood a site apart from their neighbours, and the router still
stopped on the same pin::

  [ERROR DRT-1231] Pin u_refit.u_leaf_queue.g_entry\[3\].value\[96\]$_DFF_P_/SI does not have access point

The pin is a scan input whose net gets a hold buffer, so its own wire is
taken up while the wires round it stay. The routing of every signal net that
followed ended with 11 violations, and the final stage read no setup or hold
miss at either corner on its own extraction. Its sign-off was stopped after
its first checks, since the router violations alone fail it.

A scratch trial of a timing stage without hold buffers (threshold swaps
only, with the launching flip-flop of a hold endpoint under 5 ps to take a
slower threshold) found no such endpoint on the flow's extraction and
routed the 26 nets of the 9 swapped cells again without a stop and with no
violation and no antenna fault. Commit ``7d53b07`` makes that the timing
stage (run 57).

Run 57: threshold swaps alone
-----------------------------

``make eco eco-views`` with 8 threads on commit ``7d53b07``::

  eco: 9 cells swapped to a faster threshold, 0 hold buffers added
  eco: 26 nets to route
  [INFO DRT-0199]   Number of violations = 0.

The 26 nets of the swapped cells routed again without a stop, and the
final stage read +10.9 ps at SS. ``signoff run signoff/bvh_lane_eco.toml
-j 5`` (24 minutes) passed 29 checks and failed only on the record. A
second run with ``--record -j 6`` (34 minutes) gave **SIGNOFF PASS
bvh_lane_eco, 29 passed**, with the same figures, and wrote them to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen lane (run 49)
     - ECO lane (run 57)
   * - setup slack at SS
     - +2.2 ps
     - +10.9 ps
   * - hold slack at FF
     - +10.0 ps
     - +10.3 ps
   * - power
     - 54.87 mW
     - 54.91 mW
   * - wire length
     - 446,541 um
     - 452,020 um
   * - changed cells
     - -
     - 0.596% (412 added, 8 removed, 9 swapped, none moved)

The goals, frozen (ports, pins, pin order, outline), routing, LVS, DRC,
equivalence, gate-level runs, IR drop and mutants all pass. Hold, which
missed by 2.7 ps at one scan input in run 54's sign-off, reads +10.3 ps
here; run 54's database had 26 nets without wires, and which difference
moved that path was not traced. A later ECO that needs hold buffers meets
the access-point stop of runs 55 and 56 again.

``make parity`` on this database passed the directed cases on the patched
RTL (36 of 36, 117 s), saw the frozen RTL fail them, and passed all 36 with
the ECO lane's netlist in all four lanes (2,343 s).
