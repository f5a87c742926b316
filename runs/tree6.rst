tree6 to tree8: trees on the placement with MAC regions
=======================================================

Placement: the flow's own placement with guide regions for the MACs (``rmii_band``, x 10 to 710 um, y 11 to
1,311 um), the sleep and wake unit and the southeast block.

tree6: regions left in place
----------------------------

The legalizer keeps every cell that belongs to no group out of a region, so no clock buffer stood in the west band
(0 of 1,796) and the clock muxes stood at its east edge, 710 um from their pins. The ``rmii_ref`` leaves drove
registers up to 700 um away:

.. code-block:: text

   Latency 3400.4 - 3810.3 ps, skew 409.9 ps, largest slew at a register 413.3 ps       (rmii_ref)
   0.314 ^ core_clk (in)   0.154 pF of wire from the pin to the first buffer

tree7: regions dropped before the tree, muxes beside their pins
---------------------------------------------------------------

The regions have done their work once the cells are placed, so the tree stage destroys them and puts each mux
beside its clock pin. ``rmii_ref`` slew came back under the 240 ps aim; ``core_clk`` gained 0.2 ns.

tree8: clock gates copied to their leaf clusters
------------------------------------------------

The latest sinks were still clock-gated FIFO entries, each gate driving one buffer that drove the leaves. The
tree builder now copies each gate for the leaf clusters it drives (340 copies), so a gated branch is the gate and
one leaf. The clock muxes are held whole while it does so.

.. list-table:: Arrival at register clock pins at ss, least / mean / most (ns)
   :header-rows: 1

   * - run
     - core_clk
     - axi_clk
     - rmii_ref
     - aon_clk
   * - tree6
     - 4.39 / 4.59 / 4.67
     - 4.58 / 4.60 / 4.60
     - 3.41 / 3.62 / 3.80
     - 2.78 / 2.86 / 2.89
   * - tree7
     - 4.16 / 4.33 / 4.46
     - 4.36 / 4.37 / 4.37
     - 3.41 / 3.59 / 3.66
     - 2.97 / 2.99 / 3.00
   * - tree8
     - 3.87 / 4.00 / 4.15
     - 3.94 / 3.95 / 3.95
     - 2.83 / 2.98 / 3.09
     - 2.79 / 2.83 / 2.88

At ff (tree8): ``core_clk`` 1.46 / 1.58 / 1.63, ``axi_clk`` 1.53 / 1.55 / 1.55, ``rmii_ref`` 1.07 / 1.15 / 1.19.
``core_clk`` against ``axi_clk`` mean: +0.05 ns at ss, +0.04 ns at ff. After repair, setup and hold are met in both
modes at both corners (worst setup +1.72 ns at ss, hold +0.10 ns at ff).

Still open: ``core_clk`` at 4.15 ns misses 3.5 ns by 0.65 ns, and ``axi_clk`` follows it. The trunk stages drive
0.28 pF each (0.6 to 0.73 ns at ss), and the latest sinks are transmit FIFO entries that sit outside the west band.
The copied gates (sky130 ``sdlclkp``) need the equivalence and structure checks to accept them; that is not yet run.

The route of this placement stopped in global routing (GRT-0116): 4,373 nets must leave the area x 773 to 1,242 um,
y 0 to 1,339 um (the centre column), across 2,658 tracks, and the channels between the column's macros hold
1,400 cells each. That is a placement matter; the route stage was not changed for it.
