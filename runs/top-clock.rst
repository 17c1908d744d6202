Top clock tree: first runs on the placed top
============================================

Runs 28 and 29 built the top's clock tree on run 25's placement (commit
``fbb30ed``, 155,460 cells, slow-corner WNS -101.9 ps with ideal clocks).
Neither gave a clock tree database in the build folder: the stage's setup
repair made no progress and was stopped both times. Timing is at the slow
corner with propagated clocks and placement parasitics, 5% derates and 30 ps
of setup uncertainty.

Run 28: the stage through make
------------------------------

``make top THREADS=8`` ran ``flow/scripts/clock_tree.tcl`` twice:

.. list-table::
   :header-rows: 1

   * - constraints
     - after the tree, before repair
     - outcome
   * - ``fbb30ed``
     - 8,746 failing endpoints, WNS -819.2 ps on ``scan_in[20]`` into the
       ring port's ``request_data``
     - no repair iteration finished in 18 minutes; stopped
   * - ``885a6da`` (ring scan chain on ``ring_clk``)
     - 8,745 failing endpoints, WNS -387.5 ps at ``u_packer_gate.u_icg/ENA``
     - no repair iteration finished in 22 minutes; stopped

The first start point was a constraint error: the ring domain's scan chain
was timed against ``clk``. Commit ``885a6da`` times it against ``ring_clk``.

Run 29: the tree without repair (scratch)
-----------------------------------------

The same script with its repair lines removed ran on the same placement into
a scratch folder (6 threads, 20 minutes). Its tree, read at the slow corner:

.. list-table::
   :header-rows: 1

   * - point
     - clock arrival (ps)
   * - register tree, mean (the balance step's figure)
     - 1,016.7
   * - lane registers (pin arrival plus the lane's 449.2 ps insertion)
     - 1,008.3, after 17 delay buffers at the clock port
   * - ``u_packer_gate`` (gates the packer's clock by the pack phase)
     - 551.8
   * - ``u_packer.u_pack_gate`` (the packer's own gate, behind it)
     - 659.8
   * - ``u_crossbar_gate``
     - 828.8
   * - ``u_prefix_gate``
     - 1,157.7

The tree builder balanced the ungated registers against the gated branches
by a chain of 23 ``BUFx12`` buffers (``delaybuf_126_clk`` to
``delaybuf_148_clk``, about 560 ps) ahead of the register tree. The coarse
clock gates therefore take their clock about 450 to 600 ps before the
registers that launch their enables. The worst gate check shows it: the
enable ``pack_phase`` leaves ``u_control.phase`` at 1,168 ps, passes its
decode and 300 ps of placement buffers across the spine, and reaches the gate
at 1,785 ps against a required 1,431 ps (-354.1 ps).

Failing endpoints, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
   * - inside the packer
     - 5,651
     - -166.5
   * - crossbar queues into the packer
     - 873
     - -197.8
   * - clock gate enables
     - 78
     - -354.1
   * - to or from the lane ports
     - 222
     - -157.1
   * - other
     - 1,487
     - -497.2
   * - total
     - 8,311
     - -497.2

The worst of the "other" group was a second constraint error: ``rst_n`` into
the core reset synchroniser at -497.2 ps, because its input delay carried the
reference register's 1.17 ns of latency while its ``set_max_delay`` bound
ignores clock latency. Commit ``6934597`` takes both reset ports at the clock
edge; on the same database that path then reads +739.4 ps, and the ring scan
chain's ports +3,147.7 ps.

What the top's clock needs
--------------------------

The tree is about twice the insertion that the placement stage assumed, and
most of it is balance delay for the gated branches, not distance. The placed
top's -101.9 ps becomes -166 ps inside the packer once the tree stands. The
next changes, none of them made:

* registered enables for the coarse gates (``pack_phase`` and the other
  phase decodes), placed next to each gate, so that an enable is a
  flip-flop's output and a short wire;
* no gate behind a gate on the packer's clock (``u_packer_gate`` and
  ``u_pack_gate`` both gate it), so that the gated branches and the
  register tree need less balance delay;
* setup repair at the tree bounded in passes for the top, which needs a
  setting that the lane's stage does not read, so that the lane's stages and
  views stay as built.
