signoff14: release 4.1
======================

Release 4.1 puts the queue manager's queue records and reference counts behind 40 clock gates and rebuilds the
clock trees of both outlines (run records meas2 and clk1). The release run cloned the release commit 69ab55b into an
empty folder beside the project, with ``build/`` linked to an empty folder, and ran the steps below one after
another. Memory was sampled every 5 s over the whole machine (48.3 GB). During steps 1 and 2 the project's own
reports (risk, path classes, opposite-edge paths, pin, port and spare tables, power breakdown) ran at low priority
in another checkout on byte-identical layouts, so the peaks of those steps include them.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time (UTC)
     - peak memory
   * - 1
     - ``make OUTLINE=compact signoff``: the compact layout and GDS, both configurations side by side with
       ``--record``, then the project's checks
     - 20:49 to 21:54
     - 39.0 GB
   * - 2
     - ``make signoff``: the same for release 2.1's outline, its two configurations one after the other
     - 21:54 to 00:03
     - 26.3 GB
   * - 3
     - ``make OUTLINE=compact handoff``, beside the 83.3 MHz run of step 2
     - 23:08 to 23:37
     - 26.3 GB (machine)
   * - 4
     - ``signoff run signoff/esw83.toml --release`` alone, from a checkout of 36ec394 on the same build (see below),
       with ``make handoff`` beside it
     - 00:03 to 00:59
     - 25.4 GB

No process was killed in any step: ``make signoff`` of release 2.1's outline now runs its two configurations one
after the other. The ``--release`` runs of ``signoff/esw.toml``, ``signoff/esw_c.toml``
and ``signoff/esw_c83.toml`` were not run: the compact pair had failed its recorded runs on ``slack``, and the
steps above had taken over three hours, so they were left out of this run. Release 4.0's run took 37.2 GB for the
compact pair; this one took 39.0 GB, with the project's own reports beside it.

Compact outline
---------------

The flow built the compact layout (final DEF ``a71591e82044``). Both configurations failed one check, ``slack``,
on hold in ``shift`` at the fast corners, and passed the other 28:

.. code-block:: text

   FAIL  slack        78 of 80 items passed, 1053 s
           fail hold/shift/ff_n40C_1v95: -0.024592 ns (at least 0), s_axi_awaddr[11] to u_axi_slave.bus_address[11]$_DFFE_PP0P_/D; 5 of 31958 endpoints miss, by 0.04921 ns in all
           fail hold/shift/ff_100C_1v95: -0.022369 ns (at least 0), s_axi_awaddr[11] to u_axi_slave.bus_address[11]$_DFFE_PP0P_/D; 6 of 31958 endpoints miss, by 0.03975 ns in all
   SIGNOFF FAIL esw_c (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL esw_c83 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The misses are AXI inputs of the tester in ``shift``. The inputs are timed against the reference pin that the
constraints pick at the mean arrival of every ``scan_clk`` register (a counter register at 1.795 ns at ff -40 C),
and ``axi_clk``'s registers, behind nine clkbuf_2 padding stages after the clock mux, are clocked at 2.079 ns. The
flow's ECO round read +0.083 ns at these ends after its hold repair; the difference was not found in this release.
The miss was added to the pending list after this run, so the run's verdicts are FAIL; with the row a run of the
same build would be OPEN.

The project's checks after the sign-off runs: the clock report fails on insertion at both slow corners
(``core_clk`` 5.075 / 6.077 ns, ``axi_clk`` 4.986 / 5.647 ns, ``rmii_ref`` 3.751 ns at ss -40 C) and passes skew
at every corner; the hold report passes (0.780%, 48 delay cells on the 28 receive pins); reset X (600 samples) and
the scan shift simulation of 16 chains pass.

Release 2.1's outline
---------------------

The flow built release 2.1's outline (final DEF ``e57ae5141281``). At 75 MHz every check passed. At 83.3 MHz
every check of the design passed too, power among them (87.011 mW against the 92.4 mW goal), but the run failed
``goals`` on the pending list of the release commit, which still held release 4.0's power row:

.. code-block:: text

   SIGNOFF PASS esw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row esw83:goals:power_mw: remove the row
   SIGNOFF FAIL esw83 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The row was removed (commit ea4ad21) and the clone was checked out at 36ec394, whose later commits change only the
documents, the generated tables and pictures and the pending list, so the flow's inputs and the build stayed as
they were. ``signoff run signoff/esw83.toml --release`` then ran on that build: SIGNOFF PASS (30).

The project's checks after the sign-off runs: the clock report fails on insertion at both slow corners
(``core_clk`` 5.039 / 5.907 ns, ``axi_clk`` 4.680 / 5.368 ns, ``rmii_ref`` 3.986 / 4.678 ns) and passes skew at every
corner; the hold report passes (0.891%, 42 delay cells on the 28 receive pins); reset X (600 samples) and the scan
shift simulation of 16 chains pass. ``make handoff`` passes at five corners at both grades (at most 4 ps optimistic) and rejects its three broken inputs.

Figures
-------

.. list-table:: Worst slack of the sign-off timing (ns): ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C
   :header-rows: 1

   * - configuration, mode
     - release 4.1 (signoff14)
   * - release 2.1's outline, setup at 83.3 MHz, func
     - +1.122 / +0.372 / +3.193 / +3.699 / +3.687
   * - release 2.1's outline, setup at 75 MHz, func
     - +2.294 / +1.047 / +3.752 / +4.258 / +4.247
   * - release 2.1's outline, hold, func
     - +0.416 / +0.059 / +0.186 / +0.088 / +0.106
   * - release 2.1's outline, hold, shift
     - +0.357 / +0.336 / +0.152 / +0.059 / +0.082
   * - compact, setup at 83.3 MHz, func
     - +1.268 / +0.287 / +2.900 / +3.519 / +3.532
   * - compact, setup at 75 MHz, func
     - +1.819 / +1.403 / +3.460 / +4.079 / +4.092
   * - compact, hold, func
     - +0.469 / +0.085 / +0.185 / +0.090 / +0.100
   * - compact, hold, shift
     - +0.195 / +0.128 / +0.012 / **-0.025** / **-0.022**

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 2.1's outline
     - compact
   * - power at 75 / 83.3 MHz (tt, workload)
     - 84.370 / 87.011 mW
     - 83.857 / 86.479 mW
   * - standard-cell area
     - 758,770 um2
     - 756,357 um2
   * - IR drop at 75 / 83.3 MHz
     - 0.29% / 0.30%
     - 0.27% / 0.28%
   * - cells after synthesis
     - 44,473
     - 44,473
   * - bench, mutants, coverage
     - 3,066.3 and 3,335 Mb/s; 93.3% and 95.0%; lines 98.3%, branches 97.6%
     - the same

Unchecked here: DRC ran without the density rules, as in every release; the SRAMs' timing and power rest on their
typical views.
