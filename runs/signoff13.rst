signoff13: release 4.0
======================

Release 4.0 times both outlines at five corners (run records meas1 and temp1). The release run cloned the release
commit b1b01bb into an empty folder beside the project, with ``build/`` linked to an empty folder, and ran the
steps below one after another. A first attempt of this run on another machine was lost with that machine, so
none of its results are used here. Memory was sampled every 5 s, over the whole machine (48.3 GB).

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time (UTC)
     - peak memory
   * - 1
     - ``make OUTLINE=compact signoff``: the compact layout and GDS, both configurations side by side with
       ``--record``, then the project's checks
     - 09:58 to 10:32
     - 37.2 GB
   * - 2
     - ``make signoff``: the same for release 2.1's outline
     - 10:32 to 11:09
     - 48.1 GB; the 75 MHz run's routing check was killed
   * - 3
     - ``signoff run --release`` on ``esw_c`` and ``esw_c83`` side by side
     - 11:09 to 11:37
     - 41.4 GB
   * - 4
     - ``signoff run signoff/esw.toml --record`` alone, with ``make OUTLINE=compact handoff`` beside it
     - 11:37 to 12:09
     - 26.6 GB
   * - 5
     - ``signoff run signoff/esw.toml --release`` alone, with ``make handoff`` beside it
     - 12:09 to 12:36
     - 25.5 GB
   * - 6
     - ``signoff run signoff/esw83.toml --release`` alone, with the risk, path-class, opposite-edge, pin, port,
       spare and power reports and the pictures of both outlines beside it
     - 12:36 to 13:02
     - 26.4 GB

In step 2 both of release 2.1's configurations reached their routing checks together, and the kernel stopped one
of the 75 MHz run's router processes for lack of memory:

.. code-block:: text

   ERROR routing      rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 322 STEP 6614
   SIGNOFF FAIL esw (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record

With five corners each timing session holds more than with three, and the pair peaked 5.8 GB above release 3.0's
42.3 GB. The 75 MHz configuration was run again alone in step 4 on the same build, and from then on no two
sign-off runs of release 2.1's outline shared the machine. ``make signoff`` still starts both configurations side
by side, so on a machine of this size its 75 MHz run must be repeated alone, as here.

Compact outline
---------------

The flow built the compact layout (final DEF ``9011e989d539``), and both configurations passed and
wrote their rows into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        80 of 80 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS esw_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS esw_c83: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks after them:

.. code-block:: text

   CLOCK FAIL: ss 100 C: core_clk insertion 4.723 ns is over 3.5 ns
   CLOCK FAIL: ss 100 C: axi_clk insertion 4.519 ns is over 3.5 ns
   CLOCK FAIL: ss -40 C: core_clk skew 0.665 ns is over 0.6 ns
   CLOCK FAIL: ss -40 C: core_clk insertion 5.569 ns is over 3.5 ns
   CLOCK FAIL: ss -40 C: axi_clk insertion 5.070 ns is over 3.5 ns
   CLOCK FAIL: ss -40 C: rmii_ref insertion 3.560 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.904% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

The clock report fails on the listed items only, so ``make OUTLINE=compact signoff`` ends with an error. Both
``--release`` runs passed, the record compared with the figures the recording runs wrote:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS esw_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS esw_c83: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make OUTLINE=compact handoff`` wrote the set of 28 files and its manifest, which names commit b1b01bb and the
compact outline. The integration check passed at all five corners at both grades, with no model slack above flat
timing by more than 4 ps and the models at most 0.128 ns pessimistic (``host_rx_data[27]`` hold at ss -40 C), and
it rejected its three broken inputs:

.. code-block:: text

   INTEGRATION ss_n40C_1v60 grade 83, models against flat at 580 checks: worst setup 2.496 / 2.506 ns, worst hold 0.649 / 0.651 ns, largest pessimism 0.128 ns (host_rx_data[27] hold), largest optimism 0.003 ns (rmii_txd[2] hold), tolerance 0.020 ns
   integration-check-bad: at grade 83, the check failed on the pin renamed at ff_n40C_1v95, as it must
   integration-check-nolatency: at grade 83, the check failed on hold, as it must
   integration-check-nominal: at grade 83, the check rejected the models without derate as optimistic, as it must
   build/esw_c/handoff_set/MANIFEST.txt: 28 files, commit b1b01bbe95bbd5bea76fbce3e1e450ac934def68

Release 2.1's outline
---------------------

The flow built release 2.1's outline (final DEF ``38bb1c4ea225``). At 83.3 MHz every check passed but the
power goal, which the pending list holds:

.. code-block:: text

   OPEN  goals        2 of 3 items passed
         goals power_mw 92.416 (at most 92.4)
   SIGNOFF OPEN esw83 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS esw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record     (step 4, alone)
   CLOCK FAIL: ss 100 C: core_clk insertion 4.582 ns is over 3.5 ns
   CLOCK FAIL: ss 100 C: axi_clk insertion 4.283 ns is over 3.5 ns
   CLOCK FAIL: ss 100 C: rmii_ref insertion 3.518 ns is over 3.5 ns
   CLOCK FAIL: ss -40 C: core_clk insertion 5.205 ns is over 3.5 ns
   CLOCK FAIL: ss -40 C: axi_clk insertion 4.741 ns is over 3.5 ns
   CLOCK FAIL: ss -40 C: rmii_ref skew 0.660 ns is over 0.6 ns
   CLOCK FAIL: ss -40 C: rmii_ref insertion 4.152 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.757% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

The ``rmii_ref`` skew at ss -40 C (0.660 ns) is new against run t19 of temp1 (0.537 ns): the release flow is
t20's (the same 92.416 mW), whose repair with no margin after the tree step changes the cells that the clock nets
are routed around, and temp1 read the clocks at ss -40 C only for t19. The ECO round found five early ``rmii_ref`` subtrees at
ss -40 C that it could not close at both slow corners and added no subtree buffer. It now stands in the pending
list.

Both ``--release`` runs, each alone:

.. code-block:: text

   SIGNOFF PASS esw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  goals        2 of 3 items passed
   SIGNOFF FAIL esw83 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release bar admits nothing open, so the listed power goal fails ``esw83`` there, and release 4.0 of release
2.1's outline is released at 75 MHz with SIGNOFF PASS and at 83.3 MHz as not signed off.

``make handoff`` wrote the set of 28 files with a manifest that names commit b1b01bb and release 2.1's outline.
The integration check passed at all five corners at both grades (at most 4 ps optimistic, at most 0.040 ns
pessimistic, ``scan_in[8]`` setup at ss -40 C) and rejected its three broken inputs.

Figures
-------

.. list-table:: Sign-off figures of signoff13, 75 / 83.3 MHz
   :header-rows: 1

   * - figure
     - release 2.1's outline
     - compact outline
   * - setup, func, ss 100 C / ss -40 C (ns)
     - +2.272 / +1.525, +1.128 / +0.344
     - +1.613 / +0.946, +0.961 / +0.294
   * - hold, least over modes and corners (ns)
     - +0.094 (ff 100 C)
     - +0.029 (shift, ff -40 C)
   * - power on the workload, tt (mW)
     - 89.243 / 92.416
     - 88.893 / 92.090
   * - IR drop, worst rail
     - 0.31% / 0.32%
     - 0.28% / 0.29%
   * - standard-cell area (um2)
     - 755,739
     - 747,971
   * - clock pin slew at tt (ps)
     - 137
     - 144

The project's reports on the same build, at 83.3 MHz (``make risk-report path-classes duty-paths power-report``,
``picture`` and ``doc-tables`` for each outline, and ``path-classes duty-paths`` at 75 MHz):

.. list-table:: Project's reports of signoff13, 83.3 MHz
   :header-rows: 1

   * - figure
     - release 2.1's outline
     - compact outline
   * - path classes at ss -40 C, flow's extraction: all ends, SRAM clock-gate enables, ``host_tx_ready`` (ns)
     - +0.415, +0.415, +0.498
     - +0.222, +0.366, +0.222
   * - opposite-edge paths, worst at ss 100 C / ss -40 C (ns)
     - +1.815 / +1.327 (address table, low macro)
     - +1.021 / +0.742 (buffer, high macros)
   * - power by class: clock network, register clock pins, combinational logic (mW)
     - 16.07, 24.65, 3.13
     - 15.72, 24.64, 3.18
   * - receive pins: delay cells, least hold (ns) and where
     - 29 on 28 pins, +0.134 at ss -40 C (func)
     - 38 on 26 pins, +0.093 at ss -40 C (func)

The compact outline's opposite-edge margin fell from +1.425 ns (meas1) to +0.742 ns at ss -40 C: the flow times
those paths at 50% and its power recovery gave slack over 0.4 ns back as smaller cells; the buffer read still keeps 0.742 ns
beyond the 0.60 ns of distortion that its uncertainty carries. The pin, port-margin and spare tables of both outlines went into ``doc/generated/``.

What was not run: DRC's density rules (as in every release), and a rebuild of releases 1.0 to 3.0 from their own
commits. CI ran on the documentation commit that follows the release commit, whose flow, constraints and RTL are
the release commit's: ``.ci/run`` in a fresh clone with an empty home folder passed in 494 s on commit 693a985, with the early sign-off of both outlines on the configurations of five corners.
