Packer pipelining
=================

Run 10 placed the top with a slow-corner WNS of -1,063 ps, 408 ps of it
logic depth (see the top placement record). The packer's context arbitration
and child select were taken apart with a quick loop outside the make flow: the
top's own logic synthesised with the lanes as black boxes, using the flow's
synthesis settings, and timed in OpenSTA at the slow corner with 5% derates,
30 ps of setup uncertainty and no wire load, register to register.

The changes, each aimed at one failing group:

* Each lane group takes its finished contexts into a collect register, so the
  assembler selects one of four registers instead of one of sixteen contexts.
* List pushes go through a push register, and a list is not popped while its
  push register is full, because a pop would take a stale top (random_2048_a
  lost about 110 cycles without that rule).
* Pops reach the contexts through start registers, output indices and
  small-child bundles return through a register, and the stack SRAM's top
  entry is read ahead into a register.
* A context registers its continuation choice and compares the expansion and
  continuation candidates side by side instead of in a chain. It keeps the
  whole parent box, so no exponent logic lies in the response path.
* The stack limit's ``D + R`` is one register with constant compares, and at
  most one growing continuation is taken a cycle.
* The output stage has an input register.
* The fabric read address and the build-cycle counter use lookahead
  increments, since the plain adders behind their enables were mapped to carry
  chains of 34 and 32 stages.

.. list-table::
   :header-rows: 1

   * - group
     - worst slack before (ps)
     - after (ps)
   * - packer contexts
     - -393.8
     - -16.0
   * - packer collect registers
     - (new)
     - +82.5
   * - packer assembler
     - -257.0
     - +277.7
   * - packer lists
     - -390.1
     - +3.3
   * - packer output (with the output buffer pins)
     - -378.1
     - +10.1
   * - packer counters and arbitration
     - -377.0
     - -5.8
   * - lane ports
     - -265.6
     - +91.2
   * - fabric interface
     - -229.8
     - +79.2
   * - crossbar (not changed)
     - -91.6
     - +69.4
   * - control, registers, ring
     - -169.9
     - +95.8
   * - whole top, WNS / TNS
     - -394 / -1,286 ns
     - -16 / -0.12 ns

The top's own cells grow from 138,520 to 150,855 (+8.9%), mostly the collect,
push, start and continuation registers.

The aim of +300 ps with no wire load was not reached. The paths left are the
response path from the crossbar queue registers into a context's slot,
index and continuation registers (-16 ps), the growing-pop accounting into the
contexts (-6 to +11 ps), a list's top into its entries (+3 ps) and a read
request to a lane port register (+91 ps). Each needs one more register in a
read round or in the pop loop, which the pack cycle model puts at 100 to 200
more pack cycles, and the cycle budget has 31 left.

Cycle counts, from the testbench (pack phase from the first line written to
``done``):

.. list-table::
   :header-rows: 1

   * - build
     - pack cycles before
     - after
   * - random_2048_a
     - 1,502
     - 1,570
   * - random_2048_b
     - 1,490
     - 1,537
   * - random_2048_c (workload)
     - 1,540
     - 1,543
   * - equal_2048
     - 1,680
     - 1,742
   * - planar_2048
     - 1,507
     - 1,627
   * - skewed_2048
     - 1,504
     - 1,531

The workload gives ``FIGURE build_cycles 6934`` and ``FIGURE conflict_cycles
465``, so 6,469 cycles without conflicts against 6,500 (6,461 before). The
pack model with a push delay of 2 and a start delay of 1 gives 1,172 cycles
for random keys (1,117 before), 1,541 for equal keys (1,525) and 1,504 for the
chain (1,428). The bench passes its 12 runs, the lane's bench and the
four-state check pass, and the top's mutants stay at 26 of 30 and 15 of 20 in
control (commit ``4a105a4``).
