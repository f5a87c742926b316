tree21: designs for the rmii_ref tree
=====================================

Release 2.0's ``rmii_ref`` tree has 3.793 ns of insertion at ss, over the specification's 3.5 ns and 0.33 ns later
than release 1.2's. We looked for the cause on release 2.0's layout, then tried three kinds of design on its placed
database: the builder called for ``rmii_ref`` alone, a tree of our own with a trunk to each half of the MACs, and a
placement that holds the MACs' ``rmii_ref`` registers near the pins. None beat release 2.0's tree, so release 2.1
keeps it, and the insertion stays in the pending list.

Each design was judged at the tree step: the latest and earliest arrival of the rising edge of ``rmii_ref`` at its
register clock pins at ss, late delays with the constraints' derates, on placement parasitics, right after the
tree. Release 2.0's tree reads 3.453 to 3.719 ns there, and 3.329 to 3.794 ns in ``make clock-report`` after
routing (no derate, slow extraction). The trials were scratch sessions on the placed database of the release 2.0
build at 4 threads, and their scripts are not part of the flow. The placements were built with the flow of commit
06e5bc9 and a changed ``flow/regions.tcl``.

Why the leaves are small
------------------------

The builder's tree has 547 leaf drivers, 435 of them ``clkbuf_4`` cells. Those drive 8 to 9 registers over 55 to
78 um, in rows at about half use, so neither the cluster span (150 um), the cluster size (40) nor room bounds them.
The receive registers sit as densely as on release 1.1's placement (a median of 64 other receive registers within
75 um, against 65), and the grade does not matter (the tree step at 75 MHz constraints gives the same leaves). On
release 1.1's placement, rebuilt from commit cd2fffd, the same tree step under release 2.0's constraints gives
leaves of 10 to 35 registers but a tree of 3.66 to 3.91 ns, later than on 2.0's placement. The leaves are the
builder's choice for the whole design, and their size is not what sets the insertion.

What sets it is distance. The latest sinks are the transmit registers (``gen_mac[4].u_tx.shift_word[43]`` at
3.794 ns). The transmit half of each MAC (``u_tx`` and the read side of its FIFO, 1,008 registers in all) sits
between the centre macro column (x 770 to 1,250 um) and the buffer stack (from x 1,693 um), at x 1.3 to 2.35 mm,
beside the egress and the write side of its FIFO, and 2.2 mm from the corner where ``rmii_ref`` enters. The
receive halves (3,899 registers with 28 clock gates) lie within 1.2 mm of the corner. The plan takes all
``rmii_ref`` sinks to sit along the west edge, which holds for the receive halves only. The path to the latest
transmit register has six stages after the clock mux, each 0.45 to 0.58 ns at ss:

.. code-block:: text

   0.622 ^ u_rmii_clock_mux.mux_cell/X (sky130_fd_sc_hd__mux2_2)
   1.164 ^ clkbuf_0__000631_/X (sky130_fd_sc_hd__clkbuf_16)         fanout 4, 0.275 pF
   1.738 ^ clkbuf_2_3_0__000631_/X (sky130_fd_sc_hd__clkbuf_16)     fanout 2, 0.168 pF
   2.191 ^ clkbuf_3_6_0__000631_/X (sky130_fd_sc_hd__clkbuf_16)     fanout 2, 0.135 pF
   2.738 ^ clkbuf_4_9_0__000631_/X (sky130_fd_sc_hd__clkbuf_8)      fanout 3, 0.146 pF
   3.320 ^ clkbuf_5_7__f__000631_/X (sky130_fd_sc_hd__clkbuf_8)     fanout 7, 0.123 pF
   3.792 ^ clkbuf_leaf_15__000631_/X (sky130_fd_sc_hd__clkbuf_4)    fanout 6, 0.041 pF

Designs
-------

.. list-table:: ``rmii_ref`` at the tree step at ss (ns)
   :header-rows: 1

   * - trial
     - design
     - earliest
     - latest
     - what decided it
   * - t0
     - release 2.0's tree, one call of the builder for every clock
     - 3.453
     - 3.719
     - the reference
   * - s1
     - the builder called again for the ``rmii_ref`` root alone
     - 4.243
     - 4.657
     - the 28 gated nets get no tree (1.6 ns of slew at their registers)
   * - s2
     - s1 with the 28 gated nets listed
     - 4.016
     - 6.136
     - gated branches are not balanced against the rest
   * - B2
     - our leaves under the 28 gates, then the builder on the root
     - 3.549
     - 3.863
     - later than t0
   * - K2
     - receive half by the builder with the other clocks out of sight, transmit half by a trunk of four
       ``clkbuf_16`` and the builder below it
     - 3.779
     - 4.305
     - the builder's receive tree alone comes out 0.26 ns later than inside t0
   * - k1
     - transmit half by a trunk of four ``clkbuf_16`` and the builder below it, the rest by the builder
     - 3.267
     - 4.022
     - the transmit half 1.4 ns behind its trunk end; ``core_clk``'s tree moved to 4.77 to 5.02 ns
   * - U3
     - our tree: leaves of at most 24 registers for each MAC half and each clock gate, gates as ``sdlclkp_4`` one
       level up, branches of eight
     - 3.056
     - 3.899
     - branches of 0.3 pF run at 0.65 to 0.7 ns a stage
   * - U5b
     - U3 with a trunk of its own to each half, legs of at most 800 um, branches of six
     - 3.221
     - 4.012
     - seven stages to the transmit half
   * - U5a
     - U5b with pairs of ``clkinv_16`` in the trunks
     - 3.463
     - 4.102
     - the clock mux is slowed by the inverters' input
   * - U6c
     - leaves of at most 0.12 pF, branches of at most 0.26 pF, legs of at most 1.2 mm
     - 3.018
     - 3.904
     - branch levels of two or three loads
   * - U7c
     - U6c with branches split top-down under a bound of 0.3 pF
     - 2.827
     - 3.914
     - seven stages to the transmit half, 0.35 to 0.52 ns each
   * - UP1
     - t0 with every ``clkbuf_4`` and ``clkbuf_8`` one size up
     - 3.409
     - 3.748
     - the stronger cells load the stage above
   * - p1
     - placement: the transmit halves' ``rmii_ref`` registers held within 700 um of the west edge
     - 4.260
     - 4.529
     - the receive halves moved east, to x 0.64 to 2.76 mm
   * - p2
     - placement: every ``rmii_ref`` register held within 1,250 by 1,300 um of the corner
     - 2.812
     - 3.013
     - global routing overflows (below)
   * - p3
     - placement: transmit registers within 700 by 1,300 um, receive registers within 1,250 by 800 um
     - 3.191
     - 3.405
     - global routing overflows

p2 and p3 are read from the flow's own tree report, in which release 2.0 reads 3.285 to 3.537 ns. Both met the
tree step, and both stopped in global routing at the east edge of the held area, where the centre macro column
leaves only the rows below it for the nets between the MACs and the core:

.. code-block:: text

   [WARNING GRT-1285] 7089 nets must cross the edge of the area from (0.0, 0.0) to (1242.0, 2135.2) um, but at
   these settings the router counts 2139 tracks across it, so the route can't finish. Macros there:
   u_lookup.table_high.macro, u_lookup.table_low.macro, u_queue_manager.link_memory.macro.
   [INFO GRT-9011] Tightest area (1214.4, 759.0) (1242.0, 786.6) um: 1890% of what detailed routing can fill

The same placements also moved ``core_clk``'s tree to 4.685 (p2) and 4.968 ns (p3) at the tree step, against
4.528 ns for release 2.0, and the release keeps ``core_clk`` no later than 2.0. ``flow/regions.tcl`` already gives
the same reason for leaving the MACs without a region.

Outcome
-------

- Our own trees reach the receive halves earlier than the builder (2.8 to 3.2 ns at best) but the transmit halves
  later. The transmit halves need a trunk of 2.2 mm and then three to four levels for 1,008 registers, and at ss
  every stage of ``clkbuf_16`` costs 0.35 to 0.5 ns. The builder's tree reaches them about 0.2 ns sooner than the
  best of ours.
- Holding the transmit halves near the pins meets the target at the tree step, but the nets between the MACs and
  the core then cannot pass the centre macro column. Bringing ``rmii_ref`` within 3.5 ns needs a floorplan in
  which the transmit FIFOs and the egress sit west of that column, which release 2.1 does not change.
- Release 2.1 keeps release 2.0's tree, and its layout is release 2.0's byte for byte. ``rmii_ref`` stays at
  3.793 ns at ss, with 0.464 ns of skew, and stays in the pending list with this cause.
- Since the tree is unchanged, so are the hold buffers of the I/O class (86, 0.100% of the standard-cell area) and
  at the receive pins (none or one a pin). The receive pins keep +0.09 ns of hold at ss (``rmii_rx_er[3]``),
  +1.38 ns at tt and +1.91 ns at ff at their registers (``make risk-report`` on run r21c). The target of fewer
  receive hold buffers than release 2.0 is therefore not met.

Not checked: p1 was not routed, and none of our own trees was routed, since none beat release 2.0's at the tree
step.
