compact2: clock trees of the compact outline
============================================

The floorplan chosen in compact1 (fpA6) was routed with release 2.1's tree settings (c1). rmii_ref and aon_clk met
3.5 ns at ss at once, but core_clk came out at 4.936 ns, later than release 2.1's 4.756 ns, with a skew of 0.648 ns.
All figures below are make clock-report at ss on the extracted final database.

Diagnosis
---------

The tree step had estimated core_clk at 4.493 ns, so routing added 0.44 ns, against 0.23 ns in release 2.1. The
latest sinks are statistics counters behind their clock gates, and their path runs through a mid-tree clkbuf_16
that drives seven loads across 1.3 mm:

.. code-block:: text

     7    0.399    0.602    0.801    3.418 ^ clkbuf_leaf_1__000578_/X (sky130_fd_sc_hd__clkbuf_16)   routed (c1)
     7    0.259    0.402    0.594    2.928 ^ clkbuf_leaf_1__000578_/X (sky130_fd_sc_hd__clkbuf_16)   tree step

Its net is 1,750 um long against an HPWL of 1,302 um, so the extra load is not a detour. The trunk nets carry the
wide rule (double width and spacing on met3 and met4), which the tree step does not price, and on the compact
floorplan's longer trunk fan-outs that cost more than the lower resistance gives back.

Runs
----

.. list-table:: core_clk at ss after routing (ns)
   :header-rows: 1

   * - run
     - change from c1
     - least
     - latest
     - mean
     - skew
     - tree step, latest
   * - c1
     - release 2.1's settings
     - 4.287
     - 4.936
     - 4.612
     - 0.648
     - 4.493
   * - c2
     - leaves of up to 60 registers within 200 um
     - 4.949
     - 5.553
     - 5.371
     - 0.604
     - 4.973
   * - c3
     - leaves of up to 30 registers within 150 um
     - 4.843
     - 5.202
     - 5.013
     - 0.359
     - 4.905
   * - c4
     - no trunk rule
     - 4.134
     - 4.742
     - 4.399
     - 0.608
     - 4.504
   * - c5
     - c4, and the counters in a region at the west end of the band south of the buffer
     - 4.351
     - 4.959
     - 4.629
     - 0.609
     - 4.695
   * - c6
     - c4, and the ECO delays SRAM clock pins more than the skew limit before the latest sink
     - 4.171
     - 4.742
     - 4.399
     - 0.572
     - 4.504

c4 calls the tree builder as c1 does and only leaves the wide rule off the trunk: 0.19 ns earlier after routing. Without the rule
the routed figure lies 0.24 to 0.26 ns after the tree step (c4, c5), as in release 2.1. c5 tested the counters'
spread (single clock gates of theirs drove registers 1.6 mm apart along the band); the tree builder redrew the
whole core_clk tree 0.22 ns later on its means, and the region was dropped. Other leaf sizes redrew it later still
(c2, c3).

In c4 the earliest sinks were the SRAM clock pins of banks 0 and 1 (4.134 to 4.164 ns), which hang on short
branches behind their own clock gates. The ECO round now puts a clkbuf_2 in front of each SRAM clock pin whose late
arrival lies more than 0.60 ns (derated) before the latest sink; in c6 four pins took one, and the skew came to
0.572 ns. On release 2.1's layout no pin qualifies, so its database is unchanged.

.. list-table:: c6 at every corner (ns)
   :header-rows: 1

   * - corner
     - core_clk latest, skew
     - axi_clk latest, skew
     - rmii_ref latest, skew
     - aon_clk latest, skew
   * - ss
     - 4.742, 0.572
     - 4.279, 0.062
     - 3.224, 0.328
     - 2.151, 0.037
   * - tt
     - 2.556, 0.296
     - 2.346, 0.040
     - 1.742, 0.171
     - 1.185, 0.024
   * - ff
     - 1.662, 0.179
     - 1.551, 0.030
     - 1.159, 0.120
     - 0.796, 0.020

Receive pins
------------

The receive pins' hold binds in shift at ff, where the tester's input budget is taken at core_clk's mean and the
rmii_ref tree is padded on its scan_clk branch to within 0.15 ns of that mean, as in release 2.1. The earlier
rmii_ref tree therefore gives them no margin, and the receive registers, which now stand beside their pins, have
shorter input wires: the ECO round put 26 small delay cells on 28 registers (release 2.1: 23), and the hold report
counts 26 on the receive pins against 2.1's 24. Stopping the rmii_ref scan padding one buffer earlier (a window of
0.2 ns below core_clk's mean, run cR1) left the rmii_ref shift mean 0.17 ns below core_clk's and took 37 delay
cells, so it was not kept.

core_clk and axi_clk mean arrivals differ by 0.135 ns at ss. Setup at ss is +1.080 ns and hold at ff +0.084 ns after
the ECO round, with no routing violation. core_clk keeps 14 ps to release 2.1's 4.756 ns; the 3.5 ns target stays
out of reach for it and for axi_clk, which is built to core_clk's mean (specification, floorplan of the compact
outline).
