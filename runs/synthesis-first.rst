First synthesis and the digit width
===================================

The first synthesis of both levels at full size (ORFS, slow corner, LVT, RVT
and SLVT cells, ``SYNTH_ARGS = -noabc``, empty adder map) gave the cell counts
below. The lane RTL was that of commit ``f24d3ed`` with two refit files
(``bvh_refit.sv``, ``bvh_refit_slot.sv``) from an earlier edit, and the top
that of ``902d677``.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesised cells
     - cell area (um2)
     - macro area (um2)
     - run time
   * - ``bvh_lane`` (each of four)
     - 27,000
     - 60,200
     - 8,155
     - 8,427
     - 5 min
   * - ``flaxen_bvh`` (own)
     - 16,000
     - 266,500
     - 28,996
     - 2,897
     - 45 min
   * - total
     - 124,000
     - 507,300
     -
     -
     -

Yosys generic synthesis per unit (``synth``, kit cells as black boxes) shows
where the cells are. In the lane, the six exact 24 x 24 snapping datapaths
take 30,700 generic cells, the sort bank 9,300 and the refit unit 15,100. In
the spine, the packer takes about 98,000 of 136,000 generic cells (16 node
contexts, 12,500 flip-flops), the crossbar 18,700, the box distributor 7,900
and the fabric interface 2,900. ``-noabc`` roughly doubles the mapped count
against the generic one, and it is kept because ABC's first mapping turns the
datapath adders into ripple chains (a 48-bit add measured 2,836 ps with the
stock adder map, 584 ps without ABC).

The digit width moves only the sort bank. Generic cells of one sort bank:

.. list-table::
   :header-rows: 1

   * - digit width
     - passes
     - sort bank cells
     - change over four lanes
   * - 5
     - 6
     - 5,304
     - -16,200
   * - 6
     - 5
     - 9,343
     - 0
   * - 7
     - 5
     - 17,511
     - +32,700

A width of 5 comes nearest the planned 124,000 cells, but its sixth pass adds
about 590 cycles to a build of 6,461, which breaks the target of 6,500. The
width stays at 6, the narrowest that meets the cycle target. The design is
about four times its planned size at every width, so the planned size is
corrected in the specification from these counts. Nothing was padded and no
function was cut; the size check of the top (at most 1.5 times the locked
32,000 cells) fails and is listed as open.
