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

Better tests
------------

Two cases and one register check were added. ``grid_limit_16`` puts the
origin-times-scale product exactly on -2^31 and 2^31 - 4096, and catches the
sign mutant of the header term. ``skewed_2048`` has its root split at sorted
position 1,799, so the root is formed in lane 3, which no earlier case did. A
build of 24 boxes or fewer must read zero ``CONFLICT_CYCLES``, since no lane
then waits for a credit. The reruns gave:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``bvh_lane``
     - 24 of 30 (80%), fail
     - 14 of 20 (70%), pass
   * - ``flaxen_bvh``
     - 26 of 30 (86.7%), pass
     - 15 of 20 (75%), pass

The six lane survivors change nothing that the specification makes visible at
the ports. A sort SRAM read turned into a write stores the word it reads.
Bit 3 of the echoed pack tag is always sent as 0 by the packer, so the lane's
echo of that bit serves no function; this is a weakness of the design, left as
it is. Two change only arbitration and when a write queue drains, one makes
load end up to three cycles early inside the spine's settle time, and one
removes a reset that the register recovers from within the minimum reset
length. The lane's miss stays in ``signoff/pending``.
