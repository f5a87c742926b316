signoff8: release 1.2
=====================

Release 1.2 is the metal-only ECO that adds ``IRQ_TEST`` on the spare cells of release 1.1's routed database, signed
off by its own configuration ``signoff/esw_eco.toml``. Two trial runs of that configuration preceded the release
run, each on the ECO layout that ``make eco-layout`` builds from the final database of ``make final``.

trial13 ran ``signoff run signoff/esw_eco.toml`` on the first ECO layout (commit 87e771f), whose spare flop was
``spare_1_7_flop0`` on the ``axi_clk`` leaf of the nearest IRQ_ENABLE register, with no buffers:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 830 s
         fail slew/func/ss_100C_1v60: 4 pins over; worst spare_1_7_flop0/Q 2.496 ns (at most 1.498)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_1_7_flop0/Q 194.6 fF (at most 115.4)
   FAIL  clocks       14 of 16 items passed, 1424 s
         fail slew/func/tt_025C_1v80: 162.37 ps (at most 150), spare_1_7_flop0/CLK; 10 of 15359 pins over
   PASS  frozen       12 of 12 items passed, 678 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL esw-eco (not signed off): 28 passed; failed: clocks, electrical, record

The flop's output drove about a millimetre to the OR by ``irq``'s register and 240 um to the read term. The new
clock branch, 50 um long, doubled the leaf's wire capacitance (14.8 to 31.1 fF at ss) and raised the slew of all
ten of its clock pins at tt from 118 to 162 ps, and their arrival at ss by 61 ps. Two more trials in scratch folders
showed that no leaf by the register bank would do: the nearest leaf (40 um) reached 158 ps, routing the leaf on met1
and met2 alone changed nothing, and twice the spacing made it worse (169 ps). Commit a232494 takes the leaf with the
least slew that has a free spare group within 100 um (33 ps at tt, a leaf of one register), repeats every new wire
over 200 um with a spare buffer, cures antennas with metal bridges alone (the router's default cure had placed two
new load gates), and makes the finish session fail on any slew, load or fanout violation. That check fails on the
layout of trial13 (4 slew and 1 load violation).

trial14 ran ``signoff run signoff/esw_eco.toml`` on the layout of a232494, which later commits leave unchanged:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 335 s
   PASS  slack        48 of 48 items passed, 347 s
   PASS  gatesim      24 of 24 items passed, 375 s
   PASS  frozen       12 of 12 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 539 s
   PASS  clocks       16 of 16 items passed, 558 s
   PASS  lvs          11 of 11 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 2454 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for esw-eco: run once with --record, and commit it
   SIGNOFF FAIL esw-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table:: First ECO layout against the second
   :header-rows: 1

   * - figure
     - trial13
     - trial14
   * - worst clock pin slew, tt
     - 162 ps
     - 136 ps (the IRQ_TEST flop 67 ps)
   * - slew and load violations
     - 4 and 1
     - 0
   * - ``axi_clk`` insertion and skew, ss
     - 4.737 / 0.167 ns
     - 4.718 / 0.144 ns
   * - nets rerouted
     - 13
     - 19
   * - setup at ss, hold at ff
     - +0.743, +0.056 ns
     - +0.743, +0.056 ns

The project's checks on the layout of trial14: the clock report fails only on insertion at ss in ``core_clk``
(4.859 ns) and ``axi_clk`` (4.718 ns), the listed miss; the hold-buffer report passes (0.788%); the reset X check of
the ECO netlist passes (600 samples); the scan shift simulation passes on 16 chains; ``make eco-equiv`` proves the
ECO netlist equivalent to the synthesized patched RTL; ``make eco-bench-netlist`` passes the 12 runs of the patched
bench on the ECO netlist, and ``make eco-bench-old-netlist`` sees the patched bench fail on 1.1's netlist at its
first ``IRQ_TEST`` check. ``make eco-handoff`` passes its integration check at ss, tt and ff, and ``make
integration-check-nominal`` rejects 1.1's models as optimistic.

Release run
-----------

``make signoff`` from a clean checkout of commit efdca52 into an empty build folder, recorded with ``--record`` in
``runs/signoff.csv``, which built 1.1's layout, the ECO and its GDS, ran both configurations side by side on seven
cores each and then the project's checks on the ECO layout, in 49 minutes. The final DEFs of 1.1 and of the ECO are
byte for byte those of trial12 and trial14. The clone stood outside the project's parent folder, so ``lock`` had
nothing to compare there; it was moved beside it for the ``--release`` runs, where ``lock`` passes.

.. code-block:: text

   (make signoff)
   SIGNOFF PASS esw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS esw-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   CLOCK FAIL: ss_100C_1v60: core_clk insertion 4.859 ns is over 3.5 ns
   CLOCK FAIL: ss_100C_1v60: axi_clk insertion 4.718 ns is over 3.5 ns
   HOLD REPORT PASS: hold buffers take 0.788% of the standard-cell area, under 8% (specification)
   XCHECK PASS: 600 samples, every control output known
   SCAN SHIFT PASS: 16 chains

   (signoff run signoff/esw.toml --release, signoff run signoff/esw_eco.toml --release, side by side)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS esw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 430 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS esw-eco: 31 passed; not applicable: rebuilt, levels, faults

   (make eco-handoff)
   INTEGRATION PASS: slow: no model slack above the flat slack by more than 0.020 ns, no flat violation
   INTEGRATION PASS: typical: no model slack above the flat slack by more than 0.020 ns, no flat violation
   INTEGRATION PASS: fast: no model slack above the flat slack by more than 0.020 ns, no flat violation
   INTEGRATION PASS: pins and arcs agree at slow typical fast, clock to output falls from slow to fast
   build/eco/handoff_set/MANIFEST.txt: 20 files

   (make integration-check-nominal, 1.1's models without derate)
   INTEGRATION slow     models against flat at 580 checks: ... largest optimism 0.461 ns (scan_out[13] setup)
   integration-check-nominal: the check rejected the models without derate as optimistic, as it must

Both configurations are signed off by the command. The project's clock report fails on the listed insertion at ss
in ``core_clk`` and ``axi_clk``, so the block is not signed off as a whole, and ``make signoff`` ends with an error
for that reason. The manifest of the hand-off set names the commit with ``-dirty``, since ``--record`` had rewritten
``runs/signoff.csv`` in the clone, and it gives the GDS as made by the flow's ECO stage, where for release 1.2 it
comes from the ECO's finish session (``eco/finish.tcl``); that line of ``scripts/handoff_manifest.py`` is not yet
told which build it describes. CI (``.ci/run``, which calls ``make test``) passed on a fresh clone of commit
7c0988c with an empty home folder in 9.5 minutes; the release commit changes only documents after it.
