Lane placement
==============

The lane was taken through the team's own stages to detailed placement on 8
threads (``make lane``), on a copy of the working tree taken between commits
``f5edc0e`` and ``f24d3ed``. Its lane RTL differs from ``f24d3ed`` only in two
files of the refit unit (``bvh_refit.sv``, ``bvh_refit_slot.sv``), which were
still being edited.

The plan's 158 x 142 um outline assumed 27,000 cells. The synthesised lane
has 60,200 cells (8,155 um2 of cells and 8,427 um2 of SRAMs), so at 53%
starting utilisation the core is 156.33 x 200.34 um and the die 158.06 x
201.96 um, an aspect ratio of 1.28. The width is still that of the macro row.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - floorplan
     - 29 s
     - effective utilisation 0.530
   * - power grid
     - 30 s
     -
   * - scan swap
     - 28 s
     - every flip-flop an ``SDFH`` scan flop
   * - pins
     - 89 s
     - 572 pins on the east edge, M4
   * - global placement
     - 630 s
     - routability congestion 1.20, 9,553 um2 placed
   * - scan stitching
     - 41 s
     - four chains of 2,314 flip-flops
   * - detailed placement
     - 130 s
     - 60,607 cells, 54.9% used, 18.6% SLVT

From the placement report::

  slow_setup_wns_ps 0.0
  slow_setup_tns_ps 0.0
  fast_hold_wns_ps -0.3

The worst setup path (slack +41.5 ps) runs from the header flag of the lane's
input register through the operand select into the carry-save tree of a
snapping datapath's multiplier (20 cells). Clocks are ideal at this stage, and
the fast-corner hold miss of 0.3 ps is left for the clock tree and hold repair.

A rerun on the lane RTL of ``f24d3ed`` gave 62,256 cells after synthesis (the
six SRAMs included), 60,923 after placement, 55.0% used, worst setup slack
+62.1 ps and fast hold -0.4 ps, on the same outline.
