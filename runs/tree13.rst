tree13: clock gates copied to the leaves on the stock tree
==========================================================

A trial on the stock flow (the commits before c94e4df with the clock-gate copies of c94e4df added and the tree
builder's own copying off), routed to the final stage with 6 threads. Not committed on its own: the gate copies are
part of c94e4df.

Each of the 56 clock gates, which drive 70 to 73 FIFO entry registers spread over up to 600 um, was copied so that
each copy drives a cluster of at most 16 registers at its centre (392 copies). The aim was to remove the two buffer
levels that the tree builder put behind each gate (0.86 ns on the worst path).

.. list-table:: Before and after (ns, routed and extracted, ss)
   :header-rows: 1

   * - tree
     - core_clk insertion
     - skew
     - tree depth (tree builder's report)
   * - tree builder (before)
     - 4.79
     - 0.39
     - 11 to 12
   * - tree13
     - 5.57
     - 0.63
     - 12 to 15

The copies became 392 more sinks of the top tree, which went one to three levels deeper, more than the levels
saved behind the gates. A second trial with leaves of up to 64 registers within 200 um, on the stock flow, gave a
depth of 12 to 13 and 5.02 ns at the clock tree on placement against 4.50; it was not routed.
