signoff6: the release run of 1.0
================================

``make signoff`` in a clean clone of the release commit 39aa9d3, with ``build/`` an empty folder. The flow built
the layout from the RTL (synthesis to the ECO round and the GDS) and ran the sign-off command with ``--record``,
which rewrote runs/signoff.csv, then the project's clock, hold-buffer, reset X and scan checks. It took 44 minutes
after the flow, 27 of them in DRC and LVS. The final DEF is byte for byte the one of ``build/esw`` that the
figures of signoff5 and of the integration notes were taken from.

.. code-block:: text

   PASS  lock, design, size, bench (19 of 19), structure, coverage, equiv, crossings (10 of 10), placement, grid,
         antenna, macros, gatesim (24 of 24), parasitics, electrical (19 of 19), slack (48 of 48), corners, power,
         routing, clocks (16 of 16), exceptions, constrained, sdc, rtl, ir, mutants, lvs (11 of 11), drc, goals
   figures: bench_ingress_mbps=3066.3 synth_cells=45337 cell_area_um2=7.5127e+05 power_mw=136.73
            setup_slack_ns=0.99984 hold_slack_ns=0.1287
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Project checks
   :header-rows: 1

   * - check
     - result
   * - make clock-report
     - fails on insertion at ss: 4.790 ns (``core_clk``), 4.589 (``axi_clk``), 4.870 (``rmii_ref``), 3.917
       (``aon_clk``) against 3.5 ns; tt and ff meet it; skew 0.394 ns at most; ``core_clk`` against ``axi_clk``
       0.049, 0.030 and 0.024 ns at ss, tt and ff
   * - make hold-report
     - passes: 2.504% of standard-cell area
   * - make xcheck-netlist
     - passes: 600 samples, every control output known
   * - make scan-sim SCAN_STAGE=final
     - passes: 16 chains, no wrong bit

``make signoff`` therefore exits with an error, on the clock report alone. The block is not signed off; the miss
stands in signoff/pending.

``make handoff`` in the same clone then built the hand-off set in 2.5 minutes. Its manifest names the commit as
``39aa9d3...-dirty``, since ``--record`` had rewritten runs/signoff.csv in the clone; no other file differed. The
integration check passed at ss, tt and ff (323 pins, 603 arcs), and the pin table and port margins equal the ones
in doc/generated/.

``signoff run signoff/esw.toml --release --out build/signoff/release`` then ran on the same build, after the
record was written, in 38 minutes:

.. code-block:: text

   PASS  every check as above, and record (16 of 16)
   SIGNOFF PASS esw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars pass. The command does not run the project's clock report, whose miss at ss keeps the block from
being signed off.
