First mutant runs
=================

With the twelve testbench runs passing on the RTL and on the Yosys-read design,
the mutant check ran at both levels (``signoff run ... --only mutants``, seed
0). The lane is tested where it stands, through the top-level testbench.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (at least 85%)
     - control logic (at least 70%)
     - run time
   * - ``bvh_lane``
     - 23 of 30 (76.7%), fail
     - passed
     - 8.6 min
   * - ``flaxen_bvh``
     - 25 of 30 (83.3%), fail
     - passed
     - 21 min

Lane survivors in all modules include a write enable of one sort SRAM stuck at
1 (``bvh_sort_bank.sv:147``), the sign of the header term in a snapping
datapath (``bvh_morton_snap.sv:169``, no case has a negative origin-times-scale
product), the Morton unit's idle flag, bit 3 of the echoed pack tag (the packer
does not compare it) and the reset of two registers whose reset value no run
can see. Each survivor gets a better test; the ones that change nothing
visible at the ports, as the specification defines them, stay listed with
their reason in ``signoff/pending``.
