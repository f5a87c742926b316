r12: SRAM clocks gated by access, shift balance on the scan clock branch
========================================================================

Commits 6423500 (SRAM clock gates) and f164546 (shift balance), run from placement of the same netlist as r11.

The power report of release 1.0 put 33.5 mW of the 136.7 mW on the nine macros' clock pins, which take the same
energy on every edge, while the macros are read or written in 0.5 to 7.0% of cycles. Each SRAM wrapper now clocks its
macro through a clock gate enabled by a read or a write. The ``aon_clk`` tree lost its ten root buffers to the
``scan_clk`` branch in front of its mux.

.. code-block:: text

   mean arrival in shift at ss: core_clk 4.632 ns, rmii_ref 4.609 ns after 5 scan branch buffers
   mean arrival in shift at ss: core_clk 4.669 ns, aon_clk 4.650 ns after 14 scan branch buffers
   figures: power_mw=104.03

.. list-table:: Power on the workload at tt (mW, make power-report)
   :header-rows: 1

   * - class
     - release 1.0 (signoff6)
     - r12
   * - SRAM (45.0 fixed)
     - 78.49
     - 47.20
   * - register clock pins
     - 33.73
     - 33.74
   * - clock network
     - 20.07
     - 18.77
   * - everything else
     - 4.45
     - 4.32
   * - total
     - 136.73
     - 104.03

The SRAMs' Liberty power fell from 33.49 to 2.20 mW. ``aon_clk`` insertion at ss fell from 3.92 to 2.27 ns (clock
report on r11). Setup +0.46 ns at ss and hold +0.14 ns at ff on the flow's extraction. The RMII receive pins still
carried 4 to 7 delay cells each (see r15).
