signoff9: release 2.0
=====================

Release 2.0 is the 83.3 MHz grade of the block on new masks, with release 1.2's ``IRQ_TEST`` in the RTL. One layout
is signed off at both grades: ``signoff/esw.toml`` at 75 MHz and ``signoff/esw83.toml`` at 83.3 MHz. The sign-off
trial trial15 ran both configurations on the layout of run r2 (run record grade1) and passed every check but the
record, which had no row for the new layout:

.. code-block:: text

   FAIL  record       13 of 16 items passed, 0 s
         fail setup_slack_ns: 1.9545, recorded as 0.7429 (within 0.267)
   SIGNOFF FAIL esw (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for esw83: run once with --record, and commit it
   SIGNOFF FAIL esw83 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The release run cloned the release commit 8029148 (tag v2.0) into an empty folder under the project's parent, with
``build/`` linked to an empty folder, and ran ``make signoff``, which builds the layout and its GDS, runs both
configurations side by side with ``--record`` and then the project's own checks. The flow gave the layout of r2
byte for byte (the final DEF has the same checksum; the GDS differs only in its time stamp). Both configurations
pass:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 465 s
   PASS  clocks       16 of 16 items passed, 701 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS esw83: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that ``make signoff`` runs after them:

.. code-block:: text

   CLOCK FAIL: ss_100C_1v60: core_clk insertion 4.756 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: axi_clk insertion 4.525 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: rmii_ref insertion 3.793 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.828% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

The clock report fails only on the listed insertion at ss, so ``make signoff`` ends with an error, as in release
1.2.

In the same build, ``signoff run signoff/esw.toml --release`` and ``signoff run signoff/esw83.toml --release`` give
SIGNOFF PASS, the record now compared with the figures that ``make signoff`` wrote:

.. code-block:: text

   SIGNOFF PASS esw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS esw83: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` in the same build writes the set of 22 files and its manifest, which names commit 8029148 with no
change outside the run table (``runs/signoff.csv``, written by ``--record``). The integration check passes at ss,
tt and ff at both grades: no model slack above flat timing by more than 4 ps, the models at most 0.12 ns pessimistic
(``s_axi_wdata[27]`` hold at ss), and 0 negative rows of the 42 in the port report.

.. code-block:: text

   INTEGRATION slow     grade 83, models against flat at 580 checks: worst setup 2.402 / 2.400 ns, worst hold 0.701 / 0.699 ns, largest pessimism 0.120 ns (s_axi_wdata[27] hold), largest optimism 0.004 ns (scan_out[9] hold), tolerance 0.020 ns
   INTEGRATION PASS: grade 75: pins and arcs agree at slow typical fast, clock to output falls from slow to fast
   INTEGRATION PASS: grade 83: pins and arcs agree at slow typical fast, clock to output falls from slow to fast
   build/esw/handoff_set/MANIFEST.txt: 22 files, commit 8029148574fa4c36915d2c20dccc441395e33bd7

``make doc-tables`` on the release build gave the pin, port-margin and spare tables of trial15 again, changed only
in the commit and build folder that their first line names.

.. list-table:: Release 1.2 against release 2.0 (sign-off figures, ss unless named)
   :header-rows: 1

   * - figure
     - 1.2, 75 MHz (signoff8)
     - 2.0, 75 MHz
     - 2.0, 83.3 MHz
   * - worst setup slack, ``func``
     - +0.743 ns
     - +1.955 ns
     - +0.662 ns
   * - worst hold slack (ff)
     - +0.056 ns (``shift``)
     - +0.071 ns (``func``), +0.080 ns (``shift``)
     - the same
   * - ``core_clk`` / ``axi_clk`` / ``rmii_ref`` insertion (project's clock report)
     - 4.859 / 4.718 / 3.456 ns
     - 4.756 / 4.525 / 3.793 ns
     - the same
   * - power on the workload, tt
     - 88.73 mW
     - 89.17 mW
     - 92.34 mW (goal 92.4)
   * - bench ingress
     - 3,066.3 Mb/s
     - 3,066.3 Mb/s
     - 3,335 Mb/s (goal 3,260)
   * - standard-cell area
     - 728,770 um2
     - 736,645 um2
     - the same
   * - synthesized cells
     - 43,781
     - 44,029
     - the same

What was not run: DRC's density rules (as in every release), and a rebuild of releases 1.0 to 1.2 from their tags
in this session.
