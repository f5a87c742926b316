tree12: the whole tree laid out by the flow
===========================================

Commit 0d46e3f, same placement, built and routed to the final stage (tree with 4 threads, routing with 6).

No tree builder. Registers are halved into leaf clusters of at most 24 within 120 um, each under a ``clkbuf_8``
(``clkbuf_4`` up to 8); leaves and clock gates are halved into branch clusters of at most 10 within 500 um, each
under a ``clkbuf_16``; branches are grouped six to a tap, and the trunk of tree11 runs from the mux to the taps.
Clock gates are copied to clusters of 16 registers and drive them directly. Taps are padded to the latest tap.

That is nine stages to the farthest sink against the tree builder's eleven or twelve, but at high loads. On the
latest tap's path at the clock tree: the root drives four long wires (0.76 ns, slew 0.72 ns), the first trunk
buffer 1.5 mm of wire (0.82 ns), a branching trunk buffer with five loads (0.63 ns), and the tap drives five
branch buffers spread over 1.2 mm (0.69 ns).

.. list-table:: Before and after (ns; setup at ss, hold at ff, final stage)
   :header-rows: 1

   * - tree
     - core_clk insertion ss
     - skew ss
     - rmii_ref skew ss
     - setup WNS
     - hold WNS
     - hold buffers
   * - tree builder (before)
     - 4.79
     - 0.39
     - 0.26
     - +0.860
     - +0.142
     - 3,170
   * - tree12
     - 4.93
     - 0.75
     - 0.86
     - +1.071
     - +0.132
     - 3,770

Within a tap the branches differ by up to 0.4 ns of wire, which the pads at the taps cannot even out, so skew is
over the 0.6 ns limit in ``core_clk`` and ``rmii_ref``. Not kept. Lower fanouts at the upper nodes would cut the
stage delays but add stages, and the budget in the specification shows that the branching alone brings the floor
to about 3.9 ns before routing.
