signoff12: release 3.0
======================

Release 3.0 adds the compact outline (run records compact1, compact2 and signoff11) and keeps release 2.1's
outline. The release run cloned the release commit 5ab23f3 into an empty folder under the project's parent, with
``build/`` linked to an empty folder, and ran one step at a time so that no more than two sign-off runs shared the
machine:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time (UTC)
   * - 1
     - ``make OUTLINE=compact signoff``: the compact layout and GDS, both configurations side by side with
       ``--record``, then the project's checks
     - 02:21 to 02:45
   * - 2
     - ``make signoff``: the same for release 2.1's outline
     - 02:45 to 03:14
   * - 3
     - ``signoff run --release`` on ``esw_c`` and ``esw_c83`` side by side, and ``make OUTLINE=compact handoff``
     - 03:14 to 03:34
   * - 4
     - ``signoff run --release`` on ``esw`` and ``esw83`` side by side, and ``make handoff``
     - 03:34 to 03:59

Memory was sampled every 5 s. The peak was 42.3 GB of the machine's 48 GB, at 02:54 in step 2, when both of
release 2.1's routing checks ran together. Step 1 peaked at 37.0 GB, step 3 at 35.0 GB and step 4 at 41.2 GB. No
process was killed, and CI ran only after step 4.

Compact outline
---------------

The flow gave the compact layout of signoff11 byte for byte (final DEF ``c1c2253ae57d``), and both configurations
passed and wrote their rows into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esw_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS esw_c83: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that ``make OUTLINE=compact signoff`` ran after them:

.. code-block:: text

   CLOCK FAIL: ss_100C_1v60: core_clk insertion 4.742 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: axi_clk insertion 4.279 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.750% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

The clock report fails only on the listed insertion, so ``make signoff`` ends with an error. The figures are those
of signoff11 to every digit written (setup +1.959 and +1.109 ns, hold +0.031 ns, 88.48 and 91.64 mW, 731,271 um2
of cells, 5,090,845 um2 of die).

In the same build, ``signoff run signoff/esw_c.toml --release`` and ``signoff run signoff/esw_c83.toml --release``,
side by side, gave SIGNOFF PASS, the record compared with the figures that the recording runs wrote (16 of 16 items):

.. code-block:: text

   SIGNOFF PASS esw_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS esw_c83: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make OUTLINE=compact handoff`` wrote the set of 22 files and its manifest, which names commit 5ab23f3 and the
compact outline. The integration check passed at ss, tt and ff at both grades, with no model slack above flat timing
by more than 4 ps and the models at most 0.237 ns pessimistic (``host_rx_keep[1]`` hold at ss), and rejected its
three broken inputs:

.. code-block:: text

   INTEGRATION slow     grade 83, models against flat at 580 checks: worst setup 2.444 / 2.451 ns, worst hold 0.630 / 0.630 ns, largest pessimism 0.237 ns (host_rx_keep[1] hold), largest optimism 0.004 ns (s_axi_araddr[3] hold)
   integration-check-bad: at grade 83, the check failed on the renamed pin, as it must
   integration-check-nolatency: at grade 83, the check failed on hold, as it must
   integration-check-nominal: at grade 83, the check rejected the models without derate as optimistic, as it must
   build/esw_c/handoff_set/MANIFEST.txt: 22 files, commit 5ab23f364dd0ad178555e85c5dfb42e9492b6c1d

Release 2.1's outline
---------------------

The flow gave release 2.1's layout byte for byte (final DEF ``b480a3bb99fc``), and both configurations passed,
recording the figures of signoff10 unchanged:

.. code-block:: text

   SIGNOFF PASS esw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS esw83: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCK FAIL: ss_100C_1v60: core_clk insertion 4.756 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: axi_clk insertion 4.525 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: rmii_ref insertion 3.793 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.828% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

``signoff run signoff/esw.toml --release`` and ``signoff run signoff/esw83.toml --release``, side by side:

.. code-block:: text

   SIGNOFF PASS esw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS esw83: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` wrote the set of 22 files with a manifest that names commit 5ab23f3 and release 2.1's outline. The
integration check passed at ss, tt and ff at both grades with signoff10's figures (at most 4 ps optimistic, 0.120 ns
pessimistic) and rejected its three broken inputs.

The CI run of the release commit (``.ci/run`` in a clone, with an empty home folder), after step 4, passed in 469 s,
with the compact outline's flow through placement, its checks and its early sign-off at 83.3 MHz.

What was not run: DRC's density rules (as in every release), and a rebuild of releases 1.0 to 2.1 from their own
commits.
