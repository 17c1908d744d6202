Top routing and first sign-off
==============================

Run 42 took the top from its clock tree to GDS and ran the sign-off on it.
It started from the clock stage database of run 33 (commit ``9e7300e``,
setup -334.3 ps and hold -113.4 ps after the tree), so the figures below
carry that tree's misses. That database was built before commit ``8ae489a``
rebuilt the supply pins from their M9 shapes, so its VDD and VSS pins still
hold M9, M8 and M6 shapes. The next ``make top`` redoes the top from its
power grid.

Flow
----

``make`` with 8 threads, with the lane's views and the clock stage's
database held as built (``-o``), ran global routing, detailed routing, the
ECO stage and the final stage of commit ``09e98c1``. That commit repairs the
top's hold at the tree only, since hold repair at global route on this tree
ran 47 minutes without finishing in run 34. With neither hold nor setup
repair after routing, the ECO stage keeps the detailed routes.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     - 6.5 min
     - no overflow, 2,195,551 um estimated; slew repair inserted 32
       buffers; no antenna violation
   * - detailed route
     - 61 min
     - 59,424 violations after the first pass, none after the eighth
       stubborn-tile pass; 1,835,897 um of wire, 2,112,084 vias, 27.6 GB
       at peak
   * - ECO
     - 4.4 min
     - extraction and report only
   * - final
     - 5.0 min
     - fill, netlist, DEF, SDC, SPEF; GDS and picture afterwards

The final stage's report on its own SPEF::

  cells 179424
  utilisation_pct 86.0
  slvt_pct 9.3
  slow_setup_wns_ps -343.9
  slow_setup_tns_ps -1017751.7
  slow_hold_wns_ps -105.8
  fast_setup_wns_ps -19.5
  fast_hold_wns_ps -101.4
  slow_clock_mean_ps 916.2
  fast_clock_mean_ps 526.9

The worst setup endpoints are still the fine clock gates' enables
(``u_stage_gate`` at -343.9 ps, the contexts' ``u_parent_gate`` at -295.8 to
-339.5 ps, the fabric's request gate at -337.1 ps), as after the tree. The
ECO stage's report on the same wires, from an extraction of the detailed
route's database, read hold -142.3 ps at the fast corner and a register mean
of 837.2 ps at the slow one against 916.2 ps here. The two extractions of one
routing have not been compared further.

Project checks on the routed top
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - ``func`` SS setup -343.9 ps (TNS -1,017.6 ns), ``func`` FF hold
       -96.6 ps, ``shift`` SS setup +690.8 ps, ``shift`` FF hold -98.8 ps:
       fails
   * - ``make clock-report`` (6_final, own SPEF)
     - top registers 916.2 ps mean at SS (861.9 to 1,006.7), lane clock
       pins 423.9 to 428.0 ps, lane registers 875.1 ps: the lanes lead the
       top's registers by 41.1 ps at SS and 19.7 ps at FF
   * - ``make top-check TOP_STAGE=6_final``
     - fails on the supply pins only (``VDD pins on M9 M8 M6``), as the
       database predates ``8ae489a``; lanes, channels, spine, signal pins,
       layers and SLVT pass

Sign-off
--------

``signoff run signoff/flaxen_bvh.toml -j 7`` on run 42's database, with the
configuration of commit ``09e98c1``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, equiv, grid, gatesim (24 of 24), rtl,
       parasitics, corners, power
     - pass
   * - drc
     - pass: the deck ran on 370 of the die's 1,848 windows, and its 197,853
       markers lie in 17 rules that stock blocks break too
   * - size
     - open: 134,720 cells of the top's own against at most 48,000
   * - mutants
     - open: 25 of 30 of all, as in runs 38 to 40; control passes
   * - structure
     - fail: 139 constant outputs and 48 unread inputs not listed
   * - crossings
     - fail: 368 crossings with no entry
   * - electrical
     - fail: 94 pins over the 0.32 ns slew limit at SS (31 at TT, 40 at FF),
       worst 0.459 ns at ``clone_1_u_fabric.u_request_gate.u_icg/SE`` on the
       scan-enable net; one output at 25.1 fF against 23.04 fF
   * - slack
     - fail: setup -343.9 ps at SS (11,896 of 48,609 endpoints), -145.2 ps
       at TT and -40.9 ps at FF (2 endpoints, ``l2_req_ready`` into the
       request gate's copy); hold -105.8 ps at SS, -86.4 ps at TT and
       -93.2 ps at FF in both modes (1,858 to 3,258 endpoints)
   * - ir
     - error: the feed point ``['M9', 13.3, 7.3]`` lies on no wire of VDD
   * - clocks
     - fail: clock slew 107.8 ps at TT against 60 ps at
       ``g_context[12]``'s slot register ``box_q[57]``, 780 of 23,516 clock
       pins over, in both modes
   * - sdc, constrained, exceptions, lvs, placement, macros, routing, goals
     - pass
   * - levels
     - fail: no lane run has judged the lane's GDS as rewritten by runs 36
       and 43
   * - record
     - error: ``runs/signoff.csv`` has no row for the top

The run ended ``SIGNOFF FAIL flaxen_bvh (not signed off): 20 passed; failed:
structure, crossings, ir, slack, clocks, electrical, levels, record; open:
mutants, size`` after 3 h 6 min, with ``power_mw=43.403`` and
``wire_length_um=1.8313e+06``. From the run::

  FAIL  slack        27 of 36 items passed, 2780 s
        fail setup/func/SS: -0.34391 ns (at least 0), u_packer.u_output.store_second$_SDFF_PP0_/QN to
        u_packer.u_assembler.u_stage_gate.u_icg/ENA; 11896 of 48609 endpoints miss, by 1018 ns in all
        fail hold/func/FF: -0.093193 ns (at least 0), u_packer.u_assembler.child_box[2][46]$_DFFE_PP_/QN to
        g_port[1].u_port.xi_data[22]$_DFF_P_/SI; 3258 of 48561 endpoints miss, by 80.93 ns in all
  ERROR ir           0 of 2 items passed, 6963 s
        error drop/VDD: power.sources: ['M9', 13.3, 7.3] lies on no wire of VDD

Structure and crossings needed entries that the top's configuration did not
have yet: the node line's zero bits and the descriptor's reserved bits, the
register-access handshake and its held data, the reset pins and the lanes'
constant ``xo_data`` bits. With them (commit ``f05f5e7``), ``signoff run
--only structure,crossings`` on the same database passes 7 of 7 and 8 of 8.

The feed points were wrong, not the grid. The M9 straps of VSS lie at 11.7
to 13.3 um and every 50 um from there, those of VDD at 36.7 to 38.3 um: pdngen
centres the first strap on its offset of 12.5 um and gives it to VSS, while
``flow/scripts/bumps.py`` put VDD there and took the offset as the strap's
edge. The generator now puts each rail's points on its own strap centres
(commit ``44c3d08``).

``signoff run --only ir`` with the new points on the same database::

  FAIL  ir           0 of 2 items passed, 972 s
        fail drop/VDD: 2.3353 % (at most 2), 16.3 mV at u_obuf1.u_ram (267.254, 42.72)
        fail drop/VSS: 2.1883 % (at most 2), 15.3 mV at u_packer.u_stack.u_ram (217.836, 81.552)

Both worst points are SRAMs in the south of the spine, whose power comes
from their Liberty only, so the figures are estimates. The top's grid over
the spine's SRAMs is the next change to its power plan.

The ECO stage's parasitics
--------------------------

The two extractions of run 42 carry the same net capacitances: all 181,467
nets of ``5_2_route.spef`` and ``6_final.spef`` have equal totals, clock nets
included (a scratch comparison of the two files). The difference lies in
reading them. The ECO stage's log has 376 warnings of this form::

  [WARNING STA-1652] /work/main/build/flaxen_bvh/5_2_route.spef line 819105, pin clock_delay_1:8 not found.
  [WARNING STA-1652] /work/main/build/flaxen_bvh/5_2_route.spef line 835252, pin ram_clock_2:8 not found.

The top's clock stage names its balance buffers after their nets
(``clock_delay_N``), as the clock tree script does for the SRAM clock buffers
(``ram_clock_N``). A cell and a net of one name leave the SPEF's pin
references unresolved, so those nets kept no wire parasitics in the ECO
stage and the clock arrived earlier there (837.2 against 916.2 ps). The final
stage renames such cells before its extraction, which is why its figures and
sign-off's agree. The lane's ECO stage shows 86 such warnings, on its SRAM
clock nets, so its hold and slew repair after routing worked on SRAM clock
arrivals without those wires; the lane's sign-off still passes (run 47). The
clock stage is to name these cells apart from their nets; that change
rebuilds both levels from the tree and has not been made.

Top check on run 46
-------------------

``make top-check TOP_STAGE=5_1_grt`` on run 46's global route (the grid of
commit ``8ae489a``) passes the supply pins and fails one pin check::

  pass layers: VDD pins on M9
  pass layers: VSS pins on M9
  FAIL pins: cmd_desc[80] is the west pin nearest the north lanes

The clock plan has ``clk`` at the north end of the west window, next to the
centre buffer, but the pin script left the order within the window to the
pin placer, which orders by loads, and the new netlist moved a descriptor
bit above it. The pin script now gives ``clk`` the window's north micron by
itself. The pin stage alone, run on run 46's scan database in a scratch
folder, then passes ``clk is the west pin nearest the north lanes``; the
channel and spine checks fail at that stage only because its cells are
still where the first placement pass without pins left them. No top has been
placed since with the new pin script.
