tree2 to tree5: depth of the trees
==================================

Placement: the trial placement of tree1. Every run met setup and hold in both modes after repair; the open figure
is insertion, against 3.5 ns at every corner.

What failed
-----------

With the muxes locked at the corner (tree2), ``core_clk`` insertion at ss rose to 4.7 to 4.9 ns and ``rmii_ref`` to
4.4 to 4.6 ns, with path depths of 12 to 14 cells. The clock path of an ``rmii_ref`` receive pin register showed the
cause, buffers of one load each that only delay it to the latest sink:

.. code-block:: text

   3.700 ^ clkbuf_8_1_0__000621_/X (clkbuf_4)   fanout 1, 0.005 pF
   3.917 ^ clkbuf_9_1_0__000621_/X (clkbuf_8)   fanout 1, 0.009 pF
   4.670 ^ clkbuf_leaf_83__000621_/X (clkbuf_16)

The latest sinks were clock-gated FIFO entries: the builder reaches a gate 1.2 to 1.4 ns before its last register
(``CTS-0927``), since each gate drove a buffer that drove leaves of 6 to 9 registers. Leaves were small because the
builder aims at 163 ps of slew at the registers at ss.

Fix
---

Leaves of up to 40 registers within 150 um, and a slew aim of 240 ps at ss, which stays under the 150 ps clock-pin
limit at tt. Each gate now drives its leaf buffers directly.

.. list-table:: ``core_clk`` and ``rmii_ref`` at ss (ns)
   :header-rows: 1

   * - run
     - change
     - depth
     - leaves
     - core_clk mean / most
     - rmii_ref most
   * - tree2
     - muxes locked, skew bound 0.3 ns
     - 12 to 14
     - 1,389
     - 4.74 / 4.89
     - 4.54
   * - tree3
     - leaves of 24 within 100 um, bound 0.4 ns
     - 11 to 12
     - not read
     - 4.98 / 5.04
     - 4.90
   * - tree4
     - leaves of 40 within 150 um, slew aim 240 ps
     - 9 to 10
     - 629
     - 4.07 / 4.18
     - 4.38
   * - tree5
     - leaves of 64 within 200 um
     - 9 to 11
     - 944
     - 4.11 / 4.24
     - 4.09

tree5 gained nothing on ``core_clk`` (the slew aim, not the cluster size, then bounds the leaves) and was taken back.

What is still open
------------------

Insertion misses 3.5 ns by about 0.7 ns for ``core_clk`` and 0.9 ns for ``rmii_ref``. On this placement the latest
``core_clk`` sinks are the transmit FIFO entries at 2,300, 520 um and the latest ``rmii_ref`` sinks lie at 1,700 um
from the corner, where the MAC regions of the front half put them in the west band. The far SRAMs then set
``core_clk``: 0.55 ns go to the pin buffer and the clock mux, and each stage of the H-tree costs 0.35 to 0.45 ns at ss
against the 0.5 ns a millimetre of the budget. A trunk of our own (placed ``clkbuf_16`` repeaters 1.2 mm apart with
the builder run below its taps) is the next step if the regions leave ``core_clk`` above 3.5 ns.
