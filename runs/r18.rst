r18 and r19: clock gates in the RTL for the wide core registers
===============================================================

Commit e429416, whole flow from synthesis. r18 also clocked the four reset synchronizers three levels up the tree,
which gave the reset recovery paths 3 ns more slack but raised the clock report's skew to 1.29 ns at ss against the
0.6 ns limit; that step was dropped, and r19 is the same flow without it.

.. list-table:: Power on the workload at tt (mW, make power-report)
   :header-rows: 1

   * - class
     - r12
     - r18
   * - register clock pins, ``core_clk``
     - 26.35
     - 15.46
   * - register clock pins, all
     - 33.74
     - 22.85
   * - clock network
     - 18.77
     - 18.32
   * - SRAM
     - 47.20
     - 47.20
   * - total
     - 104.03
     - 92.53

Synthesis gave 43,519 cells and 551,107 um2 of standard cells against 45,459 and 564,783 without the gates, since
the enable multiplexers went. Standard-cell area after the ECO round, spares included, 744,620 um2 (r19).

The tree builder copied each clock gate to the leaf clusters it drives (867 gates), and the trunk above them came
out with ``clkbuf_4`` and ``clkbuf_8`` stages at 0.5 ns of slew to balance the copies:

.. code-block:: text

   ss_100C_1v60   core_clk    9483   5.461   5.953   5.762   0.492
   ss_100C_1v60   axi_clk      412   5.757   5.902   5.867   0.145
   ss_100C_1v60   rmii_ref    4922   4.120   4.388   4.290   0.268

``core_clk`` insertion at ss rose from 4.79 ns (release 1.0) to 5.95 ns. See xb.
