Variable part-select writes read differently by Yosys
=====================================================

The first mutant run at the top level stopped before drawing a mutant, because
the design as Yosys reads it failed the workload run with no mutant on::

  error run: with no mutant on, run test=workload of flaxen_bvh_tb does not pass
  on the RTL as Yosys reads it: BENCH FAIL: cycle 7275: random_2048_a: node 547
  at position 6 differs

Many output nodes were written with the same wrong content. A comparison of
waveforms between the RTL and the Yosys-read design found the first difference
in the ring node's write data (0xffff in the RTL, 0xff in the netlist) and,
for the failing nodes, in the packer's table of small children. Both are
written at a position that depends on a signal
(``request_data[8*data_count +: 8] <= byte_data``). Yosys writes such an
assignment as a mask and a data term whose part-select has a negative start
index, and Verilator places that data term at bit 0. The mask cleared the right
slice and the data landed in slice 0.

Each such write now loops over the constant positions and writes the slice
whose index matches (commit ``d2044bb``). The RTL behaves exactly as before
(every run's log is unchanged, cycle counts included), and the Yosys-read
design and a Yosys gate-level netlist pass all twelve runs.

.. list-table::
   :header-rows: 1

   * - build
     - before
     - after
   * - RTL
     - 12 of 12 runs pass
     - 12 of 12
   * - Yosys-read design
     - 0 of 12
     - 12 of 12
   * - Yosys generic gate netlist
     - not run
     - 12 of 12

The sign-off gate-level simulation of the ASAP7 netlists has not run yet.
