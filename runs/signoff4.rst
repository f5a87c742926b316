signoff4: fourth whole sign-off run
===================================

``signoff run signoff/esw.toml --record`` on the final layout of commit d5f0176 (no ``and2_0``, the outline frozen at
the RTL freeze, scan chains whose clock parts never end on a synchronizer's first stage). The layout was built in a
scratch folder; ``make final`` in ``build/esw`` gives the same DEF, byte for byte. The run took 39 minutes, 24 of
them in DRC, and wrote runs/signoff.csv.

.. code-block:: text

   PASS  lock, design, size, bench (19 of 19), structure, coverage, crossings (10 of 10), equiv, placement, grid,
         antenna, parasitics, corners, slack (48 of 48), macros, gatesim (24 of 24), power, routing, clocks,
         exceptions, constrained, sdc, rtl, ir, lvs (11 of 11), drc, goals
   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst output7762/A 3.507 ns (at most 1.5), hold12527/X 3.496 ns
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold12527/X 190.8 fF (at most 81.49)
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: bench_ingress_mbps=3066.3 synth_cells=45337 cell_area_um2=7.5137e+05 power_mw=136.73
            setup_slack_ns=0.99981 hold_slack_ns=0.1287
   SIGNOFF FAIL esw (not signed off): 27 passed; failed: electrical; open: mutants

Diagnosis and fix
-----------------

The electrical failure is one net: a hold buffer (``hold12527``), the last cell that the ECO round adds, drives a
long wire to an output's port buffer. Hold repair runs after the design-rule repair, so nothing repaired it. The
ECO round now repairs the design rules once more after hold repair (2291fe9). On the layout rebuilt with that
change:

.. code-block:: text

   signoff run signoff/esw.toml --only electrical,slack,routing
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed

Project checks on the layout of 2291fe9
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make clock-report
     - fails: insertion at ss 4.79 (core_clk), 4.25 (axi_clk), 4.87 (rmii_ref), 3.92 ns (aon_clk) against 3.5 ns;
       core_clk and axi_clk 0.385 ns apart at ss against 0.3 ns; skew 0.39 ns at most (met); tt and ff meet every
       limit
   * - make hold-report
     - passes: 3,200 hold buffers, 2.52% of the standard-cell area (I/O 2.24%, cross-domain 0, macro 0, scan 0.004%,
       other 0.28%); 382 of them are classed by their loads alone
   * - make xcheck, xcheck-netlist, scan-sim (final netlist), floorplan-check
     - pass (xcheck-netlist and scan-sim run on the layout of d5f0176)

Not done: the whole run on the layout of 2291fe9 itself; the mutant survivors' tests; the clock-tree insertion at
ss, for which an own trunk with the tree builder below its taps is the next attempt; a balance step of core_clk
and axi_clk on extracted wires in the ECO round.
