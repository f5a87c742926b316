compact1: floorplan study of the compact outline
================================================

The derivative's die may take at most 5,100,000 um2, between 1.3 and 1.5 wide to 1 tall. We built three
arrangements of the same netlist through placement, the clock tree and global routing (the route stage's layers
and adjustments, run alone on the tree step's database), and judged them on the placed wire length, global
routing's overflow and the tree step's latest sink at ss. The tree step's figure is the flow's placement estimate;
without the trunk rule the routed figure came out 0.24 to 0.26 ns later (compact2).

.. list-table:: Candidates (core in um; buffer three rows of two against the north-east corner in all of them)
   :header-rows: 1

   * - candidate
     - core
     - table macros
     - MAC block
   * - A (1.5:1)
     - 2,744.36 x 1,819.68
     - corner: two along the north edge, the second table below the first
     - 900 x 560
   * - B (1.4:1)
     - 2,651.44 x 1,884.96
     - corner, 85 um from the buffer's west face
     - 900 x 560
   * - C (1.3:1)
     - 2,553.46 x 1,955.68
     - column of three down the west edge
     - 1,000 x 450

At 1.3:1 no corner arrangement fits: two table macros side by side reach x 1,080, past the buffer's west face at
x 1,067. The column of three (1,312 um) leaves the MAC block 450 um of height, and the core logic a strip 530 um wide
between the column and the buffer.

Guide regions close their rows to other cells
---------------------------------------------

The first runs held only the registers of each region (MACs, aon band, host band) to it, as release 2.1's regions
do. Placed wire length doubled (fpA, fpC), and global routing could not close:

.. code-block:: text

   [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 2323% near (69.0, 910.8) um.
   Total          1919577       1183613           61.66%            126 / 59 / 296932

A region as large as the core stopped the first placement with GPL-0303 (no free row area for the top level), and
the placer's note says why: a region that holds cells is closed to every cell outside its group, whatever its
type. The MACs' logic was therefore placed outside the MAC block, away from its registers. The regions now take
the combinational cells that only their members drive, or that drive only their members, and they are released
after global placement so that port and repair buffers can stand beside their nets (flow/compact/regions.tcl,
flow/place.tcl). With the cells that only feed the members (fpA4) the MAC block still sent every FIFO entry's word
across its east face, 2,639 nets, to read multiplexers outside it; with the cells fed only by members as well
(fpA6), 849 nets cross it, 56 of them RMII pins.

.. list-table:: Candidates at placement, the tree step and global routing (ss; wire lengths in m)
   :header-rows: 1

   * - run
     - candidate, region members
     - placed HPWL
     - overflow
     - routed length
     - setup at GR
     - core_clk, SRAMs
     - rmii_ref
     - aon_clk
   * - fpA
     - A, registers
     - 7.42
     - 296,932
     - 9.92
     - -1.012
     - 4.569, 4.685
     - 3.255
     - 2.490
   * - fpC
     - C, registers
     - 8.56
     - 388,854
     - 10.71
     - -1.313
     - 4.369, 4.404
     - 2.967
     - 2.071
   * - fpA5
     - A, rmii_ref MAC registers and the cells only they feed
     - 4.19
     - 31,762
     - 7.02
     - -1.657
     - 4.594, 4.610
     - 3.212
     - 2.237
   * - fpA4
     - A, MAC registers and the cells only they feed
     - 3.62
     - 1,499
     - 5.66
     - +0.157
     - 5.603, 5.962
     - 3.142
     - 2.338
   * - fpC2
     - C, as fpA4
     - 3.71
     - 13,759
     - 5.77
     - -1.426
     - 4.314, 4.429
     - 3.225
     - 1.954
   * - fpA6
     - A, registers and the cells only they feed or only they drive
     - 3.45
     - 99
     - 5.28
     - -0.217
     - 4.493, 4.400
     - 3.153
     - 2.179
   * - fpB3
     - B, as fpA6
     - 3.42
     - 110
     - 5.21
     - +0.307
     - 4.871, 4.932
     - 3.331
     - 2.365
   * - fpC3
     - C, as fpA6
     - 3.26
     - 348
     - 5.17
     - -0.210
     - 4.732, 4.758
     - 3.390
     - 1.979
   * - release 2.1
     - full outline
     - 3.42
     - 72
     - 5.18
     - 
     - 4.528, 4.532
     - 3.537
     - 2.313

Setup at global routing is before the route stage's repair; the tree step's setup after its repair was +0.61 to
+1.25 ns in every run. fpB2 (B with the fpA4 regions) was stopped once fpA6 had shown the better regions.

Choice
------

A, at 1.5:1, is the candidate whose tree came out earliest in core_clk and whose rmii_ref reach is shortest, with
the overflow of release 2.1's layout. B routes as well, but its link macro leaves 85 um before the buffer's west
face, and its trees came out 0.38 ns later in core_clk. C's core logic is a strip 530 um wide and 1,500 um tall,
with the queue manager 1.4 mm north of the MAC block, and its overflow at the MAC block's east face is three times
A's. The tree step changes with small moves of the placement (compact2), so the differences in core_clk between
candidates are indicative only; the reach of rmii_ref and the overflow are not.

The remaining overflow of fpA6 lies south of the buffer (x 1,200 to 1,300, y 200 to 300) and in single gcells at
the MAC block's north-east corner; the route stage's repair and detailed routing ended with no violation (compact2).
