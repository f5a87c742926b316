tree10: trees on the placement with the centre column at the north edge
=======================================================================

Placement: the flow's placement after the centre column was moved against the north edge, with soft blockages in
its channels and both halves of the MAC FIFOs in the west band (45,277 cells). The tree stage is unchanged from
tree9 (leaves of 40 within 150 um, 210 ps slew aim, gate copies, regions dropped, muxes beside their pins).

.. list-table:: Arrival at register clock pins, least / mean / most (ns)
   :header-rows: 1

   * - clock
     - ss
     - ff
   * - core_clk
     - 4.05 / 4.18 / 4.32
     - 1.57 / 1.64 / 1.67
   * - core_clk, SRAM clock pins
     - 4.05 / 4.16 / 4.25
     - 1.60 / 1.63 / 1.66
   * - axi_clk
     - 4.12 / 4.14 / 4.15
     - 1.57 / 1.59 / 1.60
   * - rmii_ref
     - 2.92 / 3.06 / 3.19
     - 1.12 / 1.18 / 1.22
   * - aon_clk
     - 2.68 / 2.69 / 2.71
     - 1.04 / 1.06 / 1.07

``core_clk`` against ``axi_clk`` mean: +0.04 ns at ss, +0.05 ns at ff. The tree builder copied 174 clock gates.
After repair both modes meet setup and hold at both corners: func setup +1.491 ns at ss, hold +0.101 ns at ff,
shift hold +0.113 ns at ff, with 774 hold buffers. ``core_clk`` and ``axi_clk`` still miss 3.5 ns at ss, by 0.82
and 0.65 ns; ``rmii_ref`` meets it: ``rmii_rxd[0]`` and ``rmii_rxd[5]`` reach their pin registers with no hold cell.

Global routing of this placement, before the tree, still overflowed: 8% of the die over capacity, up to 1,545% at
772.8, 745.2 um (the southwest corner of the column).
