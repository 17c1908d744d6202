Parity ECO
==========

The parity ECO protects the node records of every lane with four parity bits,
one over each 25-bit field of the 100-bit record. The bits are generated on
the write data of the two node SRAMs and held in the spare bits of the same
word, from bit 100. Every read of a node word is checked, both the refit
unit's partner reads and the pack phase's node reads. A failure sets the
lane's sticky error, the same error that a non-finite or overflowing box
raises, so it reaches ``STATUS.box_error``. The change is a patch on the routed
lane with its outline and pins kept. The frozen design, its RTL and its cycle
behaviour are unchanged.

The scheme follows the coded buffers of the reference paper on a
fault-tolerant network interface for the XINA network-on-chip (section 4.4,
internal organisation), where every flit written to a buffer is encoded and
every flit read from it is decoded. That design corrects single errors with a
Hamming code. This one only detects them, as the requirements ask, and keeps
the refit unit's read path free of a correcting stage. The fault injection of
the paper's section 5.2 (verification), a bit of a stored word inverted in
simulation and the read observed, is the model for the tests below.

Word format
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 99:0
     - first-arrival record or node record, as in the specification (Node
       record)
   * - 100
     - parity of field 0, bits 24:0
   * - 101
     - parity of field 1, bits 49:25
   * - 102
     - parity of field 2, bits 74:50
   * - 103
     - parity of field 3, bits 99:75
   * - 127:104
     - zero, not checked

Parity is odd. Bit ``100 + f`` is the complement of the exclusive OR of field
``f``, so the field and its parity bit together hold an odd number of ones. A
group of all zeros or all ones therefore fails, and a read that returns a word
of zeros or ones (a stuck read bus, for example) is detected. Odd parity costs
the same as even parity, because only the last gate of each tree becomes an
XNOR.

Writes
------

Every write of a node SRAM stores a whole 128-bit word, since the macro has no
bit mask, so no partial word exists. The four parity bits are formed from the
100 bits of the write data (``sram_wdata``) in the cycle of the write,
whichever record it carries.

* The first-arrival write stores the first child's full 100-bit record (grid
  box, child index, far end of its range and the prefix length there) with
  its own parity. Where the far end is 0 or ``count - 1`` the prefix length
  does not exist and its six bits hold whatever the slot formed. The parity
  covers the value written, so the word still passes its check.
* The node-record write replaces the word with the node record and four newly
  formed parity bits.

Bits 127:104 keep their tie cells and stay zero.

Checks
------

Each node SRAM has its own checker on its read data, so both slots can be
checked in one cycle and one checker serves refit and pack alike. The check is
made in the cycle after the SRAM samples the read, while the read data are on
the macro's outputs, and only when a read was sampled at the edge before. A
write or idle cycle is never checked, because the macro's outputs then hold a
stale or undefined value.

.. list-table::
   :header-rows: 1

   * - read
     - made by
     - checked in
   * - partner read
     - a refit slot, for a second arrival that misses the forwarding table.
       The SRAM samples it at the end of the access stage.
     - the merge stage
   * - node read
     - the pack phase, for a request on inbound channel 0. The SRAM samples
       it one edge after the lane registers the request from ``xi_``.
     - the cycle in which the record enters the ``xo_`` register

These are the only reads of a node SRAM. Nothing reads a node record during
refit. A second arrival that finds its parent in the forwarding table takes
the record from a register, reads nothing and is not checked. The
first-arrival word it leaves behind is overwritten by the node record.

Error timing
~~~~~~~~~~~~

Edges are rising edges of ``clk``, counted from the edge at which the node
SRAM samples the failing read (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - the lane's sticky bit ``parity_error`` is set
   * - 2
     - the lane's output register ``ctl_error`` is set
   * - 3
     - the spine's register of that lane's error is set
   * - 4
     - ``STATUS.box_error`` is set, if the OR of the four lane errors was low
       before

For a pack read, ``ctl_error`` therefore rises one cycle after the failing
record appears on the lane's ``xo_`` pins. The spine sets ``box_error`` on a
rising OR of the lane errors, as in the frozen design. A parity error in a
build in which some lane already holds its error (a non-finite box or an
earlier parity error) leaves ``box_error`` as it is, so after a clear through
``CONTROL`` it is not set again in that build. Further failures in the same
build change nothing that can be seen.

``parity_error`` is cleared by the core reset and at the start of load, in
the same cycle as the Morton unit's error, so ``ctl_error`` falls as in the
frozen design. A ring reset has no effect on it. Writing ``CONTROL`` clears
only ``STATUS.box_error``, not the lane's bit.

A build after an error
----------------------

The check never stalls anything, and a failing read changes no control
decision by itself. The build runs on with the record as it was read. What it
produces then depends on which bits were flipped.

.. list-table::
   :header-rows: 1

   * - flipped in a word that is read
     - detected
     - build result
   * - one parity bit (103:100)
     - yes
     - exactly as without the flip, in the same cycles, with ``box_error``
       set
   * - one bit of 99:0
     - yes
     - not defined
   * - two bits of one field
     - no
     - not defined if a data bit is among them
   * - bits of 127:104 only
     - no
     - unchanged

In general a field fails when an odd number of its 26 bits are flipped, so a
multiple error is detected when at least one field holds an odd number of
them.

A word that is flipped but not read again before it is rewritten does not
raise the error and has no effect. This covers a node record after its last
pack read, a first-arrival word whose second child took the forwarding table,
and every word of a node index above ``count - 2``. A one-box cluster reads no
node word at all.

A wrong child reference, range, prefix length or size class can change the
tree, overfill the pending-node stack or keep the build from ending. Every L2
write of an output node still goes to a line in
``[node_line, node_line + 2048)``, because the output index is 11 bits wide. The driver must treat the output of a build that ends with
``box_error`` set as invalid, and must end with a core reset a build that has
not pulsed ``cmd_done`` within its own time limit.

No false error and no cycle change
----------------------------------

A word is read only after it has been written in the same build. A partner
read is made only for the second arrival at a parent, whose sibling flag the
first arrival set in its test stage. The first arrival writes its word in its
access stage, at least one cycle before the second arrival's access stage.
The pack phase reads only internal nodes 0 to ``count - 2``, which refit has
written, and a one-box cluster reads none. The registers that enable the check
(``m_valid`` in each slot and the lane's ``pack_valid``) are reset, so nothing
is checked after a reset before the first read.

The check has no path back into the datapath or the control, so no build
changes by a cycle. All twelve runs of the top-level testbench must print the
same lines as on the frozen design, including the reference cycle figures of
the specification (Cycle budget), and must end with ``box_error`` as the
model's expected images state.

Changes by module
-----------------

.. list-table::
   :header-rows: 1

   * - module
     - signal
     - width
     - kind
     - meaning
   * - ``bvh_refit_slot``
     - ``partner_return``
     - 1
     - new output
     - a partner read returns this cycle: ``m_valid & ~m_first & ~m_hit``
   * - ``bvh_refit``
     - ``node_return``
     - 1
     - new input
     - a pack node read returns this cycle (the lane's ``pack_valid[0]``)
   * - ``bvh_refit``
     - ``parity_fail``
     - 1
     - new output
     - a read that returns this cycle fails its check
   * - ``bvh_refit``
     - ``write_parity[s]``
     - 4 each
     - new logic
     - bit ``f`` is ``~^sram_wdata[s][25f+24:25f]``
   * - ``bvh_refit``
     - ``field_fail[s]``
     - 4 each
     - new logic
     - bit ``f`` is ``~^{rdata[100+f], rdata[25f+24:25f]}`` of node SRAM
       ``s``
   * - ``bvh_refit``
     - ``read_return[s]``
     - 1 each
     - new logic
     - ``partner_return[s] | (node_return & (node_select == s))``
   * - ``bvh_refit``
     - ``parity_fail``
     - 1
     - new logic
     - OR over ``s`` of ``read_return[s] & |field_fail[s]``
   * - ``bvh_refit``
     - ``u_node0``, ``u_node1`` ``wdata``
     - 128
     - changed
     - ``{24'd0, write_parity[s], sram_wdata[s]}`` in place of
       ``{28'd0, sram_wdata[s]}``
   * - ``bvh_lane``
     - ``parity_error``
     - 1
     - new register
     - sticky bit on ``clk``, cleared by reset or ``start & load``, else set
       by ``parity_fail``
   * - ``bvh_lane``
     - ``ctl_error``
     - 1
     - changed register
     - ``morton_error | parity_error`` in place of ``morton_error``

``node_select`` and ``pack_valid`` are the frozen design's registers, and the
SRAM wrapper and the lane's ports are unchanged. ``parity_error`` is a scan
flip-flop with a synchronous reset, like ``ctl_error``, and the ECO places it
in one of the lane's four chains.

Timing and size
---------------

The generator puts a 25-input tree of SLVT gates on each of the four new
write-data pins of each SRAM. The trees take the write data at the outputs of
the write-data multiplexer, ahead of the buffers that carry each bit to its
pin, because the multiplexer's select fans out to 100 bits and its outputs
arrive late. A trial with the trees behind those buffers missed by 142.6 ps.
The last gate of each tree stands at its pin. The existing write-data bits
see one more gate input. The checker hangs 26-input trees on the read data
and ends at ``parity_error``, a new endpoint, after the SRAM's access time
(218 ps in the abstract SRAM model, so an estimate) and about eight gate
levels. No existing endpoint gets logic in its path.

The ECO runs in three stages on a copy of the frozen lane's final database:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - ``5_2_parity``
     - ``eco/parity_eco.tcl``
     - the new cells at the mean of their inputs, legalised with every other
       cell locked; the nets whose pins changed are routed again from the
       frozen routes
   * - ``5_3_eco``
     - ``eco/parity_timing.tcl``
     - threshold swaps on the extracted wires, with each cell's footprint
       and pins kept, so no cell moves and no wire changes
   * - ``6_final``
     - the frozen flow's final stage
     - fill, DEF, netlist, parasitics and GDS

The rerouted nets around the node SRAMs' pins slow paths that the ECO does
not change. After ``5_2_parity`` the enable of ``u_node0`` missed by 35.5 ps
at the slow corner. ``5_3_eco`` swaps 9 cells to a faster threshold and
routes their 26 nets again, since an SLVT cell's pins do not lie exactly
where its twin's do. Sign-off then reads +10.9 ps of setup at SS and
+10.3 ps of hold at FF (runs record of the parity ECO, run 57). Hold buffers
are not added: in runs 55 and 56 they put scan input nets up for routing,
one of whose pins then had no access point, and the full reroute that
followed left router violations.

The ECO adds 412 cells (eight trees of 25 and eight of 26 inputs, the
qualifying gates and one flip-flop), removes the eight
tie cells of bits 103:100 and swaps 9, which sign-off counts as 0.596% of
the frozen lane's cells, under the limit of 3% of the lane's instances.

Reference model
---------------

``model/bvh_model.py`` models the parity as an option that is off by default,
so every existing output and expected image is unchanged. ``Build(lines,
count, parity=True)`` holds the stored word of every node record, gives the
two possible first-arrival words of each node with a mask of their defined
bits, and models a flip of chosen bits of a node word.

.. list-table::
   :header-rows: 1

   * - option
     - effect
   * - ``--parity``
     - prints every node word (``word``, with lane, SRAM and address) and both
       first-arrival words (``first``)
   * - ``--flip NODE:BIT[,BIT]``
     - reports whether the flip is detected, at which read, the edges of the
       error after that read and whether the result is defined
   * - ``--flip-point pack``
     - the flip lands in the node record before its first pack read (the
       default)
   * - ``--flip-point refit``
     - the flip lands in the first-arrival word, and the error depends on
       whether the second arrival reads the SRAM

With ``--flip`` and ``--exp`` the model writes the expected image of a flip
whose result is defined, with ``box_error`` set when the flip is detected. The
model's own check of the parity functions runs with
``python3 tests/parity/test_model_parity.py``.

Verification
------------

The testbench checks the following on the patched lane.

* Every node SRAM write stores bits 103:100 as the parity of bits 99:0 and
  bits 127:104 as zero, and every node word at the end of refit equals the
  model's ``word`` line.
* The twelve existing runs are unchanged and raise no error.
* A flip of each parity bit, and of one data bit in each field, of a node
  record before its pack read sets ``ctl_error`` at edge 2 and
  ``STATUS.box_error`` at edge 4 after the read.
* A parity-bit flip leaves the build's nodes and cycle count as in the
  model's expected image, with ``box_error`` set.
* Two flips in one field, and a flip of bit 110, raise no error.
* A flipped first-arrival word raises the error exactly when the second
  arrival reads the SRAM.
* The error clears at the start of the next load. A parity error in a build
  whose lanes already hold an error does not set ``box_error`` again after a
  clear.

A run that flips a data bit checks the error's timing and then ends the build
with a core reset, since the assertions of the refit unit and the packer hold
only for consistent records.
