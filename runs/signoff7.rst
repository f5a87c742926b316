signoff7: release 1.1
=====================

Two trial runs of the whole sign-off preceded the release run.

trial11 ran ``make signoff`` without recording on the layout of commit d6ce118. Every check passed but two:
``electrical`` found 2.59 ns of slew at ss on the test enable of an SRAM clock gate against the 1.5 ns limit (16
pins over at ss, 2 at tt), since case analysis holds ``test_mode`` in both modes and hid its tree from repair; and
``record`` compared the figures with release 1.0's. Commit a119614 frees ``test_mode`` for the design-rule repairs
of the routing and ECO stages, as ``scan_en`` already was.

trial12 ran ``signoff run signoff/esw.toml`` on the layout that the flow of a119614 builds (build folder ``xe``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 331 s
   PASS  slack        48 of 48 items passed, 341 s
   PASS  power        7 of 7 items passed, 426 s
   PASS  clocks       16 of 16 items passed, 541 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  lvs          11 of 11 items passed, 1167 s
   PASS  drc          3 of 3 items passed, 2028 s
   FAIL  record       11 of 16 items passed, 0 s
   SIGNOFF FAIL esw (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` fails only because the figures moved from release 1.0's row of ``runs/signoff.csv``: power 88.72 mW
against 136.73, cell area 728,770 against 751,267 um2, synthesis cells 43,519 against 45,337, wire 3.93 against
4.07 m, excepted endpoints 3,770 against 3,806. The release run writes the new row with ``--record``.

.. list-table:: Main figures, release 1.0 against the layout of release 1.1
   :header-rows: 1

   * - figure
     - signoff6
     - trial12
   * - setup slack, ss (ns)
     - +1.000
     - +0.743
   * - hold slack, ff (ns)
     - +0.129
     - +0.056
   * - power on the workload, tt (mW)
     - 136.73
     - 88.72
   * - standard-cell area, spares included (um2)
     - 751,267
     - 728,770
   * - IR drop, VDD (%)
     - 0.47
     - 0.31
   * - mutants, all / control (%)
     - 93.3 / 85.0
     - 93.3 / 90.0
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The project's checks on the same layout: the clock report fails on insertion at ss in ``core_clk`` (4.86 ns) and
``axi_clk`` (4.72 ns), the listed miss; the hold-buffer report passes (0.79%), the scan shift simulation passes on
16 chains, and the integration check of the hand-off passes at ss, tt and ff.

Release run
-----------

``make signoff`` from a clean checkout of commit cd2fffd (tag v1.1) into an empty build folder, recorded with
``--record`` in ``runs/signoff.csv``, then ``signoff run signoff/esw.toml --release`` and ``make handoff`` on the
same build. The final DEF is byte for byte that of trial12.

.. code-block:: text

   figures: bench_ingress_mbps=3066.3 synth_cells=43519 cell_area_um2=7.2877e+05 wire_length_um=3.9261e+06
            power_mw=88.724 setup_slack_ns=0.7429 hold_slack_ns=0.056043
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK FAIL: ss_100C_1v60: core_clk insertion 4.859 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: axi_clk insertion 4.718 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.788% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

   (signoff run --release)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS esw: 30 passed; not applicable: frozen, rebuilt, levels, faults

   (make handoff)
   INTEGRATION slow     323 pins, 603 arcs, 170 inputs and 141 outputs timed, worst setup 7.512 ns, worst hold 0.985 ns
   INTEGRATION typical  323 pins, 603 arcs, 170 inputs and 141 outputs timed, worst setup 10.027 ns, worst hold 0.444 ns
   INTEGRATION fast     323 pins, 603 arcs, 170 inputs and 141 outputs timed, worst setup 11.092 ns, worst hold 0.244 ns
   build/esw/handoff_set/MANIFEST.txt: 17 files

The sign-off command signs the layout off; the project's clock report fails on clock insertion at ss in
``core_clk`` and ``axi_clk``, the miss listed in ``signoff/pending``, so the block is not signed off as a whole.
``make signoff`` ends with an error for that reason. CI (``.ci/run``, which calls ``make test``) passed on a fresh
clone of v1.1 with an empty home folder in about 20 minutes.
