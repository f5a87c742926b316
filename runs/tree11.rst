tree11: a trunk to taps, with the tree builder below them
=========================================================

Commit c94e4df, placement of the final flow (45,337 cells), built and routed to the final stage with 6 threads.

Each domain's sinks are halved by location into groups of at most 250 within 500 um; a tap buffer stands at each
group's centroid. From a ``clkbuf_16`` beside the clock mux the trunk branches at most four ways a node towards the
groups' centroids, with a ``clkbuf_16`` at every 1.5 mm and none for hops under 300 um. Clock gates are copied to
clusters of 16 registers, and the tree builder builds trees on the 80 ``core_clk`` taps only. Because it balances
each tap's tree on its own, the taps near the mux were padded with ``clkbuf_2`` cells up to the latest tap.

The worst sink before, on the tree builder's tree (final layout of the stock flow, extracted, ss):

.. list-table:: ``core_clk``, gen_mac[4].u_tx_fifo entry 2, 4.79 ns
   :header-rows: 1

   * - stage
     - cell
     - at (um)
     - ns
   * - pin buffer
     - clkbuf_16
     - 10, 103
     - 0.22
   * - clock mux
     - mux2_2
     - 10, 101
     - 0.37
   * - root
     - clkbuf_16
     - 59, 114
     - 0.44
   * - five binary levels
     - clkbuf_16
     - 676, 471 to 1568, 843
     - 2.18
   * - leaf
     - clkbuf_8
     - 1607, 892
     - 0.36
   * - clock gate
     - sdlclkp_4
     - 1593, 873
     - 0.36
   * - two levels behind the gate
     - clkbuf_16, clkbuf_8
     - 1593, 879 and 1602, 1521
     - 0.86

After, routed and extracted: the latest sink is a padded tap in the centre logic. Its own path is the root (0.69 ns,
four long wires), two trunk buffers (0.79 and 0.60 ns, fanouts 4 and 5), eight pads (1.63 ns), the tap and two
levels of the tree builder (1.05 ns). The latest unpadded taps, which set the pads, arrived at 4.8 ns already at
the clock tree on placement.

.. list-table:: Before and after (ns; setup at ss, hold at ff, final stage)
   :header-rows: 1

   * - tree
     - core_clk insertion ss
     - skew ss
     - core_clk insertion ff
     - setup WNS
     - hold WNS
     - hold buffers
   * - tree builder (before)
     - 4.79
     - 0.39
     - 1.70
     - +0.860
     - +0.142
     - 3,170
   * - tree11
     - 5.28
     - 0.63
     - 1.88
     - +0.901
     - +0.140
     - 4,387

The trunk reaches its taps in three to four stages, but the tree builder still puts three or four levels below
each tap (1.0 to 1.4 ns for 100 to 250 registers), and the branching nodes of the trunk drive four long wires at
0.6 to 0.8 ns. Skew is over 0.6 ns at ss. Not kept.
