final1: first pass to the final database
========================================

Placement: the flow's placement after the MAC regions were dropped, with the centre column against the north edge
and soft blockages in its channels (45,277 cells after synthesis). Every back-half stage ran through make, on 8
threads, in about five minutes: tree, route, ECO, views at three corners, GDS and the layout picture.

Clock trees
-----------

.. list-table:: Arrival at register clock pins, least / mean / most (ns), placement estimates, midway early to late
   :header-rows: 1

   * - clock
     - ss
     - ff
   * - core_clk
     - 4.25 / 4.37 / 4.48
     - 1.68 / 1.73 / 1.77
   * - core_clk, SRAM clock pins
     - 4.23 / 4.34 / 4.43
     - 1.65 / 1.71 / 1.74
   * - axi_clk
     - 4.37 / 4.38 / 4.38
     - 1.68 / 1.70 / 1.71
   * - rmii_ref
     - 3.22 / 3.36 / 3.43
     - 1.23 / 1.30 / 1.33
   * - aon_clk
     - 2.57 / 2.57 / 2.58
     - 1.00 / 1.00 / 1.00

``core_clk`` against ``axi_clk`` mean: -0.002 ns at ss, +0.027 ns at ff. On the final extracted database, earliest
early to latest late arrival with derates (views reports): ``core_clk`` 4.10 to 5.04 ns at ss, 2.25 to 2.72 ns at tt,
1.49 to 1.79 ns at ff; ``rmii_ref`` 3.16 to 3.76, 1.71 to 2.05 and 1.12 to 1.35 ns. ``core_clk`` and ``axi_clk``
miss 3.5 ns at ss, and meet it at tt and ff. The tree copied 251 clock gates.

Route and ECO
-------------

.. code-block:: text

   [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (924.6, 621.0) (952.2, 648.6) um: 98% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.        (route, after 5 iterations from 3,061)
   [INFO DRT-0199]   Number of violations = 0.        (ECO)
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Worst slack on extracted wires, kit's rules (ns); TNS is zero in every scene
   :header-rows: 1

   * - scene
     - routed: setup
     - hold
     - final: setup
     - hold
   * - func, ss, max RC
     - +1.388
     - +0.499
     - +1.366
     - +0.525
   * - func, ff, min RC
     - +5.080
     - +0.071
     - +5.080
     - +0.128
   * - shift, ss
     - +14.301
     - +0.499
     - +14.301
     - +0.578
   * - shift, ff
     - +17.328
     - +0.093
     - +17.328
     - +0.139

Hold buffers: 1,384 at the tree, 1,372 on global routes, 537 in the ECO round. 11,648 decap cells went in before
detailed routing. These slacks are the flow's own; the sign-off run on this database had not finished when this
record was written.
