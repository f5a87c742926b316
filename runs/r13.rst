r13: sizing with the setup slack, not kept
==========================================

A copy of the flow of r12 with ``repair_timing -recover_power 100 -setup_margin 0.5`` after the setup repair of the
clock-tree stage, to trade the 1 ns of setup slack at ss for smaller cells.

.. code-block:: text

   [INFO RSZ-0051] Resized 1433 instances: 814 up, 0 up match, 619 down, 0 VT
   Design area 3082705 um^2 -> 3081326 um^2

.. list-table:: r12 against r13 (final, flow's extraction)
   :header-rows: 1

   * - 
     - r12
     - r13
   * - standard-cell area, spares included (um2)
     - 761,031
     - 758,132
   * - setup at ss (ns)
     - +0.462
     - +0.222
   * - hold at ff (ns)
     - +0.137
     - +0.138

The cells of this block are mostly at their smallest size already, so the round gave 2,900 um2 (0.4%) for 0.24 ns
of setup slack. Power was not measured; it is bounded by the combinational and data classes, under 4 mW together.
The step was not kept.
