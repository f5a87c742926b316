signoff5: whole sign-off run after the closure work
===================================================

``make signoff SIGNOFF_RECORD=`` in ``build/esw`` on the final layout built by the flow of commit ba88b06 (the
stock clock tree, the ECO round's balance of ``axi_clk`` against ``core_clk`` on the routed wires, a typical
extraction); no layout script has changed since then. It ran the command, then the project's clock, hold-buffer,
reset X and scan checks, in 46 minutes, 28 of them in DRC and LVS. It was not recorded in runs/signoff.csv; its
figures lie within the record check's 2% of signoff4's.

.. code-block:: text

   PASS  lock, design, size, bench (19 of 19), structure, coverage, equiv, crossings (10 of 10), placement, grid,
         antenna, macros, gatesim (24 of 24), parasitics, electrical (19 of 19), slack (48 of 48), corners, power,
         routing, clocks (16 of 16), exceptions, constrained, sdc, rtl, ir, mutants, lvs (11 of 11), drc, goals,
         record
   figures: bench_ingress_mbps=3066.3 synth_cells=45337 cell_area_um2=7.5127e+05 power_mw=136.73
            setup_slack_ns=0.99984 hold_slack_ns=0.1287
   SIGNOFF PASS esw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check caught 28 of 30 (bar 26) and 17 of 20 on the control draw (bar 14). The two survivors of the
main draw are the lookup's aging case item, which synthesis reduced to the nine spare bits of a table entry that
every write sets to 0, and a read of an idle buffer bank that no output uses; the specification's test section
says why neither has a test. DRC ran without the density rules.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make clock-report
     - fails: insertion at ss 4.79 ns (``core_clk``), 4.59 (``axi_clk``), 4.87 (``rmii_ref``), 3.92
       (``aon_clk``) against 3.5 ns; met at tt (2.61 ns at most) and ff (1.70 ns); skew 0.39 ns at most;
       ``core_clk`` against ``axi_clk`` 0.05, 0.03 and 0.02 ns at ss, tt and ff. Listed in signoff/pending
   * - make hold-report
     - passes: 2.50% of standard-cell area in hold buffers, each classed by the path it repairs
   * - make xcheck-netlist
     - passes: 600 samples, every control output known after reset
   * - make scan-sim SCAN_STAGE=final
     - passes: 16 chains, 2,925 shift cycles, no wrong bit

Against signoff4, electrical now passes (the second design-rule repair of 2291fe9), mutants pass with the new
tests (fe817a7), and the core/AXI difference is met (eco2). Clock insertion at ss stays the one miss.
