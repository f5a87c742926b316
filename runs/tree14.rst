tree14: the buffer array against the south edge
===============================================

A floorplan trial inside the frozen outline, on the flow of commit 5f57187 with three changes that were not
committed: the buffer array's bottom row 100 um above the core's south edge instead of its top row 60 um below the
north edge, the soft blockage of the stack's north side moved to its south side, and the host and AXI pins with the
southeast block's guide region moved north of the array, between the array's top plus 100 um and the core's top.
Built through placement and the clock tree with 6 threads, and judged there; not routed.

.. code-block:: text

   set row_top [expr {$core_bottom + $row_channel + 3 * $buffer_height + 2 * $row_channel + 7.0}]
   set_io_pin_constraint -region right:[expr {int([lindex $buffer_rows 2] + $buffer_height + $row_channel)}]-...

The aim was to bring the farthest ``core_clk`` sinks, the clock pins of the top bank row, nearer the southwest
corner. They did come nearer, but the host and AXI registers moved 1.2 mm farther away, and the tree builder's
depth did not change.

.. list-table:: Farthest sinks from the corner (um, Manhattan) and clock tree on placement at ss (ns)
   :header-rows: 1

   * - 
     - core_clk farthest
     - axi_clk farthest
     - rmii_ref farthest
     - core_clk tree depth
     - core_clk most
     - axi_clk most
     - rmii_ref most
   * - stock floorplan
     - 4,640
     - 3,570
     - 3,180
     - 11 to 12
     - 4.50
     - 4.18
     - 4.50
   * - tree14
     - 4,390
     - 4,770
     - 3,480
     - 11 to 12
     - 4.65
     - 4.47
     - 4.91

Placement with ideal clocks ended at -0.05 ns of setup slack, against +0.42 ns on the stock floorplan. Every
domain's insertion rose by 0.15 to 0.4 ns, so the trial was not routed.
