clk1: clock trees with the queue manager's gates
================================================

The queue manager's 40 clock gates (commit 53731af) cut the 83.3 MHz workload by 5.6 mW in both outlines, but the
tree builder put one more level into ``core_clk`` and built a different ``rmii_ref`` tree from the new placement.
The first build of the gated RTL (8 threads, the flow of release 4.0) gave at nominal delays (``make
clock-report``):

.. list-table:: First build of the gated RTL against release 4.0 (signoff13), ns
   :header-rows: 1

   * - figure
     - 2.1's outline, 4.0
     - 2.1's outline, gated
     - compact, 4.0
     - compact, gated
   * - core_clk latest sink, ss 100 C / ss -40 C
     - 4.582 / 5.205
     - 5.066 / 5.983
     - 4.723 / 5.569
     - 5.098 / 6.098
   * - core_clk skew, ss 100 C / ss -40 C
     - 0.558 / 0.497
     - 0.453 / 0.576
     - 0.487 / 0.665
     - 0.479 / **0.728**
   * - rmii_ref latest sink, ss 100 C / ss -40 C
     - 3.518 / 4.152
     - 4.270 / 5.217
     - 3.231 / 3.560
     - 3.565 / 4.006
   * - rmii_ref skew, ss -40 C
     - **0.660**
     - 0.510
     - 0.419
     - 0.362
   * - core_clk against axi_clk, mean, ss -40 C
     - 0.285
     - 0.293
     - 0.148
     - 0.190

``make clock-stages`` on the gated build of release 2.1's outline showed why ``rmii_ref`` came out 0.75 ns later:
its upper stages are clkbuf_8 at 0.173 pF and clkbuf_4 at 0.088 and 0.093 pF, 0.69 to 0.71 ns each at ss 100 C with
cold-to-hot ratios of 1.26 to 1.27, where release 4.0's tree had clkbuf_16 stages of 0.45 to 0.53 ns. The same slow
edges widen ``core_clk`` when cold in the compact outline.

Three attempts, each from the placed database of that first build, at 4 threads each and side by side (so their
figures differ from an 8-thread run in the last digits and the choice of a few cells):

- A: the tree builder may use clkbuf_8 and clkbuf_16 only (``CTS_BUF_LIST``), so no stage is left on a clkbuf_4.
- B: the builder's slew aim at 0.15 ns in place of 0.21 ns (``CTS_MAX_SLEW``), so that every stage drives less.
- C: after the tree is built, each clkbuf_4 on more than 0.05 pF and each clkbuf_8 on more than 0.12 pF of
  placement estimates takes the next size (``CLOCK_STAGE_SIZING``, flow/clock_tree.tcl).

.. list-table:: Clock report of the routed layouts after the ECO round, ns (ss 100 C / ss -40 C)
   :header-rows: 1

   * - run
     - core_clk latest
     - core_clk skew
     - axi_clk latest
     - rmii_ref latest
     - rmii_ref skew
     - core - axi mean, ss -40 C
     - setup ss -40 C at 83.3 MHz (flow)
     - receive delay cells
   * - A, 2.1's outline
     - 5.216 / 6.119
     - **0.553** / 0.582
     - 5.134 / 5.711
     - 4.069 / 4.947
     - 0.379 / 0.531
     - 0.186
     - +0.291
     - 51
   * - B, 2.1's outline
     - 5.984 / 6.959
     - 0.473 / **0.745**
     - 5.870 / 6.500
     - 4.393 / 5.063
     - 0.417 / 0.531
     - 0.167
     - +0.243
     - 57
   * - C, 2.1's outline
     - 5.039 / 5.907
     - 0.502 / 0.570
     - 4.680 / 5.368
     - 3.986 / 4.678
     - 0.357 / 0.369
     - 0.243
     - +0.240
     - 42
   * - A, compact
     - 5.075 / 6.077
     - 0.417 / 0.563
     - 4.986 / 5.647
     - 3.302 / 3.751
     - 0.297 / 0.330
     - 0.130
     - +0.191
     - 48
   * - B, compact
     - 5.705 / 6.576
     - 0.439 / **0.642**
     - 5.532 / 6.062
     - 3.359 / 3.730
     - 0.232 / 0.302
     - 0.222
     - +0.108
     - 48
   * - C, compact
     - 5.088 / 6.077
     - 0.489 / **0.683**
     - 4.870 / 5.536
     - 3.597 / 4.009
     - 0.516 / 0.508
     - 0.199
     - +0.070
     - 42

Read:

- B makes every tree later by 0.6 to 0.9 ns and widens ``core_clk`` when cold: more, lighter stages, each still
  ending on a long wire. It is dropped.
- In release 2.1's outline C mends what made ``rmii_ref`` slow (44 clock buffers resized) and brings its cold skew
  from 0.510 to 0.369 ns and its latest sink 0.54 ns earlier at ss -40 C, with ``core_clk`` within the hot budget of
  review M1 (0.502 ns, at the 0.50 ns line) and 0.570 ns cold. A leaves ``core_clk`` at 0.553 ns hot.
- In the compact outline A alone keeps ``core_clk`` within 0.6 ns cold (0.563 ns) and within the hot budget
  (0.417 ns), with ``core_clk`` against ``axi_clk`` at 0.130 ns cold; C leaves 0.683 ns.
- So release 2.1's outline takes C and the compact outline A (Makefile). No attempt brings any domain's insertion
  back to release 4.0's: ``core_clk`` is 0.36 to 0.5 ns later in every one, since the gated queue records and
  reference counts sit behind one more stage than the registers they replaced, and the builder balances the rest of
  the tree to them. That target stays listed with these figures. The compact ``axi_clk`` follows ``core_clk`` and
  ends near 5.0 ns at ss 100 C, against release 3.0's 4.279 ns, which stays listed too.
- The receive pins took 42 to 57 delay cells in these runs against 29 and 38 in release 4.0; the ECO round's rule
  (one cell at a time, a large one while more than 0.6 ns is missing) was not changed in this release.
