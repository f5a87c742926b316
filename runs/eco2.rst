eco2: core_clk and axi_clk balanced on the routed wires
=======================================================

Commit ba88b06, final stage of the stock flow.

The two trees are balanced to 0.08 ns on placement estimates when they are built. On the routed, extracted block
of signoff4 their mean insertions differed by 0.385 ns at ss (core_clk the later), 0.13 at tt (on estimates) and
0.14 at ff, against the 0.3 ns limit. The ECO round now measures the two means on its fresh extraction before any
repair and puts ``clkbuf_2`` cells after the ``axi_clk`` mux, one for every 0.16 ns over 0.05 ns.

.. code-block:: text

   core_clk - axi_clk on the routed wires: 0.385 ns at ss, 0.142 ns at ff; 2 buffers added to axi_clk

.. list-table:: core_clk minus axi_clk, mean insertion (ns, extracted at each corner)
   :header-rows: 1

   * - 
     - ss
     - tt
     - ff
   * - before (signoff4)
     - 0.385
     - 0.128 (estimated)
     - 0.142
   * - eco2
     - 0.049
     - 0.030
     - 0.024

The final stage also writes a typical extraction now, so the tt figures rest on nominal RC and no longer on
placement estimates; ``core_clk`` insertion at tt reads 2.58 ns on it, against 2.90 ns estimated. Setup +0.860 ns
at ss and hold +0.142 ns at ff after the round.
