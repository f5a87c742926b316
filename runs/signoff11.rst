signoff11: sign-off trial of the compact outline
================================================

``make OUTLINE=compact signoff SIGNOFF_RECORD=`` on the layout of commit 7019a75 (run compact2's c6), both
configurations side by side on seven cores each, not recorded. Every check of both passed; ``record`` fails until a
recorded run has written the configurations' rows into ``runs/signoff.csv``, which the release run does:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 307 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  ir           2 of 2 items passed, 497 s
   PASS  lvs          11 of 11 items passed, 762 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for esw_c83: run once with --record, and commit it
   SIGNOFF FAIL esw_c83 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Figures (75 / 83.3 MHz)
   :header-rows: 1

   * - figure
     - compact
     - release 2.1 (signoff10)
   * - setup slack at ss
     - +1.959 / +1.109 ns
     - +1.955 / +0.662 ns
   * - hold slack
     - +0.031 ns (shift, ff, ``rmii_rx_er[4]``)
     - +0.071 ns
   * - power on the workload
     - 88.48 / 91.64 mW
     - 89.17 / 92.34 mW
   * - standard-cell area
     - 731,271 um2
     - 736,645 um2
   * - wire length
     - 3.98 m
     - 4.02 m
   * - static IR drop
     - 0.28% / 0.29%
     - 0.31% / 0.32%
   * - die area
     - 5,090,845 um2
     - 6,809,537 um2

The project's checks that ``make signoff`` ran after them fail only on the listed insertion:

.. code-block:: text

   CLOCK FAIL: ss_100C_1v60: core_clk insertion 4.742 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: axi_clk insertion 4.279 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.750% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

The two sign-off runs and a low-priority rebuild of release 2.1's outline beside them used at most 32.1 GB of the
machine's 48 GB, sampled every 10 s.
