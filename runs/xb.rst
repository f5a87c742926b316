xb: clock gates not copied to the leaf clusters
===============================================

Commit d195acb, from the placement of r19. Three clock trees were built on r19's placement and judged at the tree:

.. list-table:: Mean insertion at ss on placement estimates (ns)
   :header-rows: 1

   * - tree
     - ``core_clk``
     - ``axi_clk``
     - ``rmii_ref``
   * - r19: gates copied, ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``
     - 5.27
     - 5.22
     - 4.05
   * - xa: gates copied, no ``clkbuf_4``
     - 5.07
     - 5.02
     - 3.30
   * - xb: gates not copied
     - 4.37
     - 4.32
     - 3.20
   * - xc: gates not copied, no ``clkbuf_4``
     - 4.83
     - 4.70
     - 4.17

xb was routed. On the extracted final layout:

.. code-block:: text

   ss_100C_1v60   core_clk    9483   4.348   4.835   4.666   0.487
   ss_100C_1v60   axi_clk      412   4.571   4.721   4.683   0.150
   ss_100C_1v60   rmii_ref    4922   3.180   3.453   3.354   0.273
   ss_100C_1v60   aon_clk      559   2.316   2.339   2.325   0.023

``rmii_ref`` and ``aon_clk`` now meet 3.5 ns at ss; ``core_clk`` is back to release 1.0's 4.79 ns within 0.05 ns
with 3,105 more registers behind gates. The block has 170 clock gates instead of 867 (3,352 um2 instead of
18,145). Setup +0.509 ns at ss and hold +0.050 ns at ff (shift) on the flow's extraction; hold buffers 0.79%.
