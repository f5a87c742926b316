tree9: slew aim of the clock leaves against the typical limit
=============================================================

Placement: the present netlist (45,277 cells) placed by the flow's placement script without regions (scratch, see
route3). Sign-off holds register clock pins to 150 ps of slew at tt; the tree builder aims at ss.

With the leaves aimed at 240 ps at ss (tree4 to tree8), the clock pins were timed at tt on the same tree and
placement estimates:

.. code-block:: text

   clock pins 15364, worst slew at tt 0.160 ns at gen_mac[1].u_rx.word_data[30]$_DFFE_PP0P_/CLK, over 150 ps: 314

The aim is now 210 ps at ss:

.. code-block:: text

   clock pins 15364, worst slew at tt 0.136 ns at gen_mac[3].u_tx_fifo.gen_entry[2].entry_data[3]$_DFF_P_/CLK, over 150 ps: 0

.. list-table:: Arrival at register clock pins at ss, least / mean / most (ns)
   :header-rows: 1

   * - slew aim at ss
     - core_clk
     - axi_clk
     - rmii_ref
     - aon_clk
     - clock pins over 150 ps at tt
   * - 240 ps
     - 3.81 / 3.95 / 4.07
     - 3.84 / 3.87 / 3.87
     - 2.89 / 3.04 / 3.16
     - 2.89 / 2.93 / 2.94
     - 314
   * - 210 ps
     - 4.04 / 4.25 / 4.36
     - 4.21 / 4.24 / 4.25
     - 3.07 / 3.21 / 3.30
     - 2.68 / 2.69 / 2.71
     - 0

The sign-off limit binds, so the 0.29 ns that ``core_clk`` loses is taken. At tt the same placement gave
``core_clk`` 2.03 to 2.49 ns and ``rmii_ref`` 1.51 to 1.82 ns (240 ps aim, placement estimates), inside 3.5 ns. The
slews are checked on placement estimates only; routed wires may add to them.
