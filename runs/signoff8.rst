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
