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
