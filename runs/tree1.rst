tree1: first clock trees
========================

Placement: a trial placement of the full netlist (47,778 cells, nine SRAMs) made before the MAC regions existed, so
the MAC transmit sides and the transmit FIFOs lay at x = 1,850 to 2,600 um instead of the west band.

What failed
-----------

The tree builder moved every domain's clock mux from the southwest corner to the middle of its registers
(``u_core_clock_mux`` to 1,546, 579 um and ``u_rmii_clock_mux`` to 1,343, 416 um). Each clock then ran from the pin to
the centre and back, and the ``rmii_ref`` receive pin registers, 200 um from their pins, saw 3.9 ns of insertion at
ss. Hold repair met the 3 ns input minimum with five ``dlygate4sd3`` cells on each RMII input:

.. code-block:: text

   3.368 ^ rmii_rxd[6] (in)
   4.566 ^ hold9664/X (sky130_fd_sc_hd__dlygate4sd3_1)
   ...
   8.606 ^ hold9668/X (sky130_fd_sc_hd__dlygate4sd3_1)
   3.944 ^ gen_mac[3].u_rx.rxd_pin[0]$_DFF_PP0_/CLK (clock, propagated)

In shift, every tester input missed hold by up to 4.3 ns: the input delays had no reference pin, because the shift
scenes were defined after the shift constraints were read, so the mean arrival of ``scan_clk`` could not be measured
and the budget counted from the clock pin.

Fix
---

- The clock muxes are locked where the placement leaves them, beside the clock pins.
- The shift scenes are defined before the shift constraints are read.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (tree2)
   * - ``u_core_clock_mux`` place
     - 1,546, 579 um
     - 10, 101 um
   * - shift hold at ss after repair
     - -4.34 ns
     - +0.23 ns
   * - RMII input hold cells on ``rmii_rxd[6]``
     - 5
     - 2

Moving the muxes back made the trees deeper (tree2), since the builder then grows its H-tree from the corner.
