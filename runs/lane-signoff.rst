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

The timing ECO stage repairs setup by sizes and thresholds only and does no
design repair, which would have caught the slew misses; both are the next
changes to that stage. DRC, mutants, the level and goal checks had not
reported when this record was written, and no figure is claimed for them
here.
