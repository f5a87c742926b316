signoff2: second whole sign-off run
===================================

``signoff run signoff/esw.toml`` on the final layout of commit fb3c429 (the fixes of signoff1: every port buffered,
the scan enable repaired with its case analysis lifted, the rmii_ref and aon_clk roots delayed for shift, the GDS
merged from absolute LEF paths, the supplies fed at the met5 strap ends). The whole run took 37 minutes, 26 of them
in DRC.

.. code-block:: text

   PASS  lock, design, size, bench (19 of 19), structure, crossings, coverage, equiv, placement, grid, antenna,
         parasitics, electrical (19 of 19), corners, slack (48 of 48), macros, power, routing, clocks (16 of 16),
         constrained, exceptions, sdc, rtl, ir, lvs (11 of 11), goals
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=sleep,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 16030000.0 ns
              FAIL request window of PHY 0: phy_sleep_req fell after 0.0 us, expected 16000
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 7 of 'npc.2 : min. npc spacing ...' at (1082.30, 583.60) in esw, ...
   ERROR record       runs/signoff.csv has no row for esw: run once with --record, and commit it
   figures: bench_ingress_mbps=3066.3 synth_cells=45334 die_area_um2=6.8095e+06 core_area_um2=6.6974e+06
            cell_area_um2=7.5252e+05 wire_length_um=4.01e+06 power_mw=135.9 period_ns=13.333 setup_slack_ns=1.1878
            hold_slack_ns=0.10802

Diagnosis and fixes
-------------------

- gatesim: from a random start ``phy_sleep_req`` can pulse before the first reset acts, and the sleep run took the
  first rise in its log, at time zero, for the request. The bench now looks for the rise from the register write
  on (4920de7). ``signoff run --only gatesim`` then passed 24 of 24.
- drc: each of the seven npc.2 markers lies on the right edge of an ``and2_0``, beside a decap (four), an
  ``o21ai_0``, an ``a222oi_1`` or an ``a32oi_1``. ``and2_0`` goes on the dont-use list of synthesis and repair.
- mutants: five survivors (signoff/pending). The wake-filter survivor accepts at the same cycle as the design, and
  the bench now checks every source's acceptance to the cycle (753afbe).
- record: the next whole run is made with ``--record``.

Project checks on the same layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make clock-report
     - fails: insertion at ss 5.92 (core_clk), 5.40 (axi_clk), 5.29 (rmii_ref), 4.78 ns (aon_clk) against 3.5 ns;
       core_clk skew 0.614 ns at ss; core_clk and axi_clk 0.375 ns apart at ss
   * - make hold-report
     - passes: 3,338 hold buffers, 3.05% of the standard-cell area (I/O 2.46%, cross-domain 0, macro 0, scan under
       0.01%, other 0.59%); 812 of them are classed by their loads alone
   * - make xcheck, xcheck-netlist
     - pass
   * - make scan-sim
     - passes: 16 chains of 1,084 or 1,085 registers
   * - make floorplan-check
     - passes, once the chain tracer follows up to 40 buffers and inverters from a chain's end
