temp1: closure at five corners
==============================

Run meas1 left both released layouts short at ss -40 C: setup at 83.3 MHz (-1.299 ns in release 2.1's outline,
-0.932 ns compact) and at 75 MHz in release 2.1's (-0.006 ns), the receive hold of release 2.1's outline
(-0.246 ns), the compact shift hold at ff 100 C (-0.003 ns), the slew of the scan enable trees, and clock skew and
insertion in both. Runs t1 to t20 changed the flow one cause at a time from the same netlist and placement as
release 3.0, which the flow reproduces byte for byte with the corner table in place (commit 3da040d). Each was judged
on its routed database with the sign-off command's ``slack``, ``electrical`` and ``power`` checks at 83.3 MHz (release
2.1's outline, where power binds; the compact outline where named) and ``make clock-report`` on both outlines.

Setup and hold
--------------

The flow repaired at ss 100 C and ff -40 C only. Giving its repair both slow and both fast corners (t1) closed every
timing miss of meas1 at once: +0.61 ns at ss -40 C at 83.3 MHz on the sign-off command's extraction, hold +0.073 ns,
and the slew of the scan enable and test mode trees, which ``repair_design`` now also sizes at the cold corner. The
ECO round's receive delay cells are sized against all four corners and grow from 23 to 41 cells in release 2.1's
outline. Mapping the netlist at ss -40 C instead (t2) was worse on both counts (+0.32 ns, 64 receive cells), so
synthesis stays at ss 100 C.

No RTL change was needed for timing. The worst paths of meas1 are chains of full adders in the queue manager's counts,
and sizing and buffering closed them.

Power at 83.3 MHz
-----------------

t1 came out at 92.621 mW against the specification's 92.4 (release 3.0: 92.34). ``make power-report`` put the
difference in combinational logic (+0.26 mW), most of it the repair's rebuffering cells on paths that fail only when
cold. The runs after it went at that cause:

.. list-table:: Power on the workload at 83.3 MHz (tt), release 2.1's outline, and setup at ss -40 C (sign-off)
   :header-rows: 1

   * - run
     - change from the run before, or from t1
     - power (mW)
     - setup (ns)
   * - t1
     - repair at four corners
     - 92.621
     - +0.611
   * - t3
     - the ECO round gives slack over 0.4 ns at the slow corners back as smaller cells (at 0.05 and 0.15 ns it took
       itself back, since a few ends fell under the margin)
     - 92.538
     - +0.537
   * - t8
     - recovery at the tree step as well: it took the scan enable and test mode trees, which case analysis holds, to
       their smallest cells (4.9 ns of slew at the SRAM clock gates); those trees are kept out of recovery since
     - 92.603
     - +0.270
   * - t10
     - t8 with the test trees kept
     - 92.529
     - +0.399
   * - t11
     - the tree step repairs setup with no margin
     - 92.520
     - +0.314
   * - t12
     - three more recovery passes at 0.3, 0.2 and 0.15 ns (the last taken back)
     - 92.519
     - +0.310
   * - t13
     - the tree step times and repairs at ss 100 C and the fast corners only; routing and the ECO at all four
     - 92.420
     - +0.084
   * - t14
     - t13 with sizing alone after the tree step
     - 92.434
     - +0.321
   * - t15
     - t13 and recovery after the repair on global routes
     - 92.426
     - +0.151
   * - t16
     - the tree step at release 2.1's two corners, as release 3.0 (the tree step's DEF is release 3.0's byte for byte)
     - 92.434
     - +0.239
   * - t17
     - t16 with one recovery pass (passes down to 0.2 ns left the compact outline 0.08 ns short at ss -40 C)
     - 92.450
     - +0.273
   * - t18
     - t17 without the trunk wide rule
     - 92.428
     - +0.331
   * - t19
     - t18 with the SRAM drivers kept out of recovery (t17 had left SRAM address pins at 1.67 ns of slew)
     - 92.431
     - +0.333
   * - t20
     - t19 with setup repaired to no margin after the tree step
     - 92.416
     - +0.344

Against release 3.0, t16 to t20 spend about 0.05 mW on the clock nets, which are routed around the new cells, and
about 0.04 mW on slew buffers, where the cold cells' limits are lower; rebuffering on the cold paths takes the rest.
Power recovery at the slow corners gives back about 0.08 mW. None of these runs came under 92.4 mW, so the goal
stands in the pending list with t20's figure, and the RTL change named for the 83.3 MHz grade, which takes the cold
corner's worst paths out of the sizing, is the next step. The compact outline, with 0.76 mW in hand, comes out at
92.132 mW (t19).

Clocks
------

Each run rebuilds the routed trees, and small changes of the placement move their figures by a few tens of
picoseconds.

- ``core_clk`` to ``axi_clk``: the heavier ``core_clk`` tree slows more when cold, so a gap of 0.12 ns between the
  means at ss 100 C becomes 0.28 to 0.30 ns at ss -40 C. Balancing the tree step at the corner with the widest gap
  (t4, t9) swung between the two corners, since the balance buffers are lightly loaded and hardly slow when cold;
  the tree step balances at ss 100 C again, and the ECO round adds a balance buffer to ``axi_clk`` only where a slow
  corner's gap exceeds 0.31 ns on the derated arrivals, since each one makes ``axi_clk`` 0.16 ns later at ss 100 C.
- Trunk rule: release 2.1's outline kept double width and spacing on the trunk nets, which the compact outline had
  dropped in release 3.0. Without it (t18) the routed trees come out 0.2 to 0.28 ns earlier at ss 100 C
  (``core_clk`` 4.556 against 4.756 ns, ``rmii_ref`` 3.517 against 3.793 ns) and the cold skew of ``rmii_ref`` falls
  from 0.887 to 0.548 ns. The trunk's lower resistance is worth less than the capacitance its width adds.
- Skew at ss -40 C: branches through heavily loaded stages slow by a fifth, light ones by a tenth. Before t18, four
  attempts left release 2.1's ``rmii_ref`` over 0.6 ns when cold: the tree step at ss -40 C first (t4: 0.931 ns, and
  ``core_clk`` 4.961 ns at ss 100 C), the tree builder's own repair of the routed trees (t6: its rounds were taken
  back, as they made ``core_clk`` worse), upsizing the clock buffers of the late branches (t7: 0.902 to 0.877 ns),
  and clock buffers in front of the highest subtrees that arrive more than 0.6 ns early at the cold corner (t8:
  0.902 to 0.678 ns). The early subtrees are early by 0.9 ns when cold but only 0.45 ns when hot, so a buffer that
  closes the cold corner can push them past the latest sink at ss 100 C; the ECO round keeps the subtree buffers
  only for a domain whose every early subtree fits at both slow corners. Buffers at the early leaves instead (t5)
  would have taken 257 and 185 clock buffers, each driving a whole leaf, 1.5 to 5 mW, which the power goal rules
  out. In the compact outline the subtree buffers take ``core_clk`` from 0.768 to 0.625 ns at ss -40 C (t19), still
  over 0.6 ns.
- The compact ``rmii_ref`` stays at about 3.53 to 3.55 ns at ss -40 C against its 3.5 ns (3.21 to 3.23 ns at ss
  100 C); upsizing its late branches made it later (t9: 3.582 ns), since the larger buffers load the stage above.

.. list-table:: Clocks at ss 100 C / ss -40 C, run t19 (make clock-report, ns)
   :header-rows: 1

   * - figure
     - release 2.1's outline
     - compact outline
   * - ``core_clk`` latest sink
     - 4.562 / 5.126
     - 4.765 / 5.605
   * - ``axi_clk`` latest sink
     - 4.277 / 4.734
     - 4.512 / 5.059
   * - ``rmii_ref`` latest sink
     - 3.513 / 4.143
     - 3.228 / 3.552
   * - ``core_clk`` skew
     - 0.518 / 0.418
     - 0.507 / 0.625
   * - ``rmii_ref`` skew
     - 0.238 / 0.537
     - 0.326 / 0.408
   * - ``core_clk`` against ``axi_clk``
     - 0.124 / 0.282
     - 0.016 / 0.172

Unchecked in these runs: DRC, LVS, IR drop, the bench and the hand-off, which the release run signoff13 covers.
