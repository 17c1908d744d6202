Lane sign-off
=============

``signoff run signoff/bvh_lane.toml -j 6`` on the routed lane of run 12
(GDS, database and final netlist of the stages in the lane routing record).
The first attempt stopped in every check that reads the netlist, because a
clock buffer and its net shared the name ``ram_clock_0``; the final stage
now renames such cells, and the run below is the second.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, grid, equiv, placement, bench, parasitics,
       macros, corners, crossings, lvs, coverage, exceptions, constrained,
       clocks, sdc, routing, power, gatesim, rtl
     - pass (gatesim 24 of 24 items)
   * - drc
     - pass: the deck ran on 68 of the die's 336 windows, and its 23,664
       markers lie in 16 rules that stock blocks break too
   * - mutants
     - pass with the lane's own bench; 80% of all (24 of 30) and 70% of
       control by the top's bench alone, which is what a release counts
   * - record
     - error: ``runs/signoff.csv`` had no row for the lane yet
   * - ir
     - fail: VDD drop 0.565% against the lane's 0.5% share, 3.96 mV at
       ``ram_clock_2_cell`` (73.6, 200.9), the clock buffer beside an SRAM
       clock pin at the macro row's lower edge; VSS within
   * - structure
     - fail: 12 constant outputs (``xo_data[236:225]``) and 3 unread inputs
       (``xi_data[237]``, ``xi_data[246]``, ``xi_data[247]``) not listed;
       they are spare bits of the second record channel and are now listed
       under ``[[allow]]``
   * - electrical
     - fail: 44 pins over the 0.32 ns slew limit at SS, 60 at FF, worst
       ``_058573_/B`` at 0.370 ns (0.395 ns at FF)
   * - slack
     - fail: setup -1.5 ps at SS in ``func`` on 2 of 19,277 endpoints
       (``in_data[203]`` to ``u_morton.g_axis[0].u_max.sum_1[18]``); hold met
       in both modes at every corner

From the run::

  FAIL  slack        35 of 36 items passed, 559 s
        fail setup/func/SS: -0.001478 ns (at least 0), in_data[203]$_DFF_P_/QN to
        u_morton.g_axis[0].u_max.sum_1[18]$_DFF_P_/D; 2 of 19277 endpoints miss
  PASS  lvs          7 of 7 items passed, 632 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins

The run ended ``SIGNOFF FAIL bvh_lane (not signed off): 23 passed; failed:
structure, ir, slack, electrical, record``, with these figures::

  power_mw=54.903 setup_slack_ns=-0.001478 hold_slack_ns=0.005347
  cell_area_um2=9862.4 wire_length_um=4.4752e+05 synth_cells=62250

The timing ECO stage repairs setup by sizes and thresholds only and does no
design repair, which would have caught the slew misses; both are the next
changes to that stage. The IR miss sits at the clock buffers that the clock
stage places beside the SRAM clock pins, at the macro row's lower edge.

A second run with ``--record`` (run 18, ``-j 8``), with the spare bits listed,
wrote the lane's row of ``runs/signoff.csv`` and ended::

  SIGNOFF OPEN bvh_lane (not signed off): 24 passed; open: ir, slack, electrical

Every check that fails stands in ``signoff/pending``, so the lane is open,
not signed off.

Scan shift on the final netlist
-------------------------------

``tests/scan_shift/run.sh`` on ``build/bvh_lane/6_final.odb`` (the routed
lane, hold buffers on the scan paths included) passed in 229 s::

  chain 0: 2314 flops, not inverting, 512 bits out as shifted in
  SCAN-SHIFT PASS: 4 chains shifted for 2826 cycles

and failed as intended on the same netlist with ``tests/cases/scan_break.sh``.
The top's chains have not been shifted on a final netlist, since the top is
not routed.

Run 21: the rebuilt lane signs off
----------------------------------

The lane was rebuilt from synthesis by ``make lane THREADS=8`` (run 20) with
the clock stage's SRAM clock buffers moved 12 um south of the macro row and
kept only where their measured arrival came nearer its target, and with slew
and capacitance margins on design repair at the tree, at global route and in
the timing ECO. ``signoff run signoff/bvh_lane.toml -j 6`` first failed only
because the three pending rows for slew, setup and IR no longer matched a
miss; with them removed, the run with ``--record`` ended::

  SIGNOFF PASS bvh_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup slack +2.2 ps at SS (``in_data[203]`` into the Morton
unit's minimum), hold +10.0 ps at FF, no slew or capacitance miss (worst
0.317 ns against 0.32 at FF), IR drop 0.403% on VDD and 0.385% on VSS
against the lane's 0.5% share, 54.9 mW.

Runs 44 and 47: the rebuilt lane and the assertions before reset
----------------------------------------------------------------

The lane's GDS was written again by rebuild runs 36 and 43, which changes the
date in its header, so the lane was signed off again on commit ``b50460d``
(run 44, ``signoff run signoff/bvh_lane.toml -j 4 --record``). Every check
passed as in run 26 except the gate-level simulation::

  SIGNOFF FAIL bvh_lane (not signed off): 26 passed; failed: gatesim
  fail synth/test=workload: fails from seed1, seed2, ones: %Error: bvh_packer.sv:675:
    Assertion failed in flaxen_bvh_tb.dut.u_packer.nothing_growing_is_sum

The lane's netlists are simulated under the top's RTL, from three random
starts and from all ones. The packer's assertions were checked whenever
``rst_n`` was high. From such a start the reset synchroniser's output can be
high in the first cycle, before the reset has reached it, while the packer's
registers hold unrelated values, and the assertion failed at 1 ns in every
run but those of the third random start. The RTL benches start from zeros and
never showed it. Run 26 had the same assertions. By reading the RTL, the
difference is commit ``9e7300e``: the pack flag that opens the packer's clock
gate is now a register of its own, which an all-ones or random start sets, so
the packer is clocked in the first cycle; before, the gate's enable was a
decode of the phase register. This was not simulated on the older commit.

Commit ``1473a94`` checks the top's assertions only after the unit's reset
has been asserted once. ``--only gatesim`` then passed 24 of 24 runs.
The lane's own assertions (refit) have the same form; they are simulated only
in RTL from zeros, since every gate-level run uses the lane's netlist, and
they were left as they are.

With that commit the full sign-off was run again (run 47,
``signoff run signoff/bvh_lane.toml -j 3 --record``)::

  SIGNOFF PASS bvh_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of run 44, and runs/signoff.csv is unchanged by it. The
top's levels check (``--only levels``) then found nothing failing under its
pending row, which was removed.

Run 49: the lane rebuilt from its clock stage, on the new locked limits
-----------------------------------------------------------------------

The locked limits now set the planned size (62,250 cells) and the outline as a
goal (``die_area_um2`` at most 31,925). The clock stage also names the SRAM
clock buffers apart from their nets (``ram_clock_buffer_N`` on net
``ram_clock_N``), so ``make lane`` redid the lane from the clock stage with 8
threads (4_cts 611 s, 5_1_grt 210 s, 5_2_route 1,177 s, 5_3_eco 1,213 s,
6_final 93 s). The ECO stage now reads every pin of the routed SPEF: run 43's
stage gave 86 warnings such as::

  [WARNING STA-1652] ... pin ram_clock_2:8 not found.

and this one gives none, in the ECO stage and in the final stage alike. Its
repair made the same moves as before (54 slew buffers, 933 hold buffers, one
threshold swap; 988 new or resized cells), and the final lane has the same
71,968 cells. The ECO stage's own figures after its repair, +1.5 ps of setup
at SS and +15.0 ps of hold (its margin), agree with sign-off's +2.2 ps and
+10.0 ps at FF. The three timing views came out byte-identical to run 43's,
so the top's stages, which hash them, were not redone by the lane.

``signoff run signoff/bvh_lane.toml -j 4 --record`` (32 minutes)::

  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS bvh_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are run 47's (setup +2.2 ps at SS, hold +10.0 ps at FF, 54.9 mW,
die 31,921 um2); runs/signoff.csv moved only in the power's fifth digit.
``make floorplan-check FLOORPLAN_STAGE=6_final`` on this lane passes every
item (58.6% placed without fillers).
