signoff1: first whole sign-off run on the routed design
=======================================================

The first run of ``signoff run signoff/esw.toml`` on the final database of the flow at commit cb94ec5 (the routed
block of final1). It was stopped during DRC, after 55 minutes, once the failures below were understood, because
the GDS it read was known to be wrong (see lvs) and every layout fix meant a new layout. Routing, DRC, goals, faults
and the record check did not run in it.

.. code-block:: text

   PASS  lock, design, size, bench (19 of 19), structure, coverage, crossings, equiv, placement, grid, antenna,
         macros, parasitics, corners, slack (48 of 48), constrained, sdc, ir, rtl, power
   FAIL  electrical   12 of 19 items passed
         fail slew/func/ss_100C_1v60: 331 pins over; worst rebuffer877/A 3.021 ns (at most 1.5)
         fail slew/func/tt_025C_1v80: 182 pins over; worst u_lookup.table_low.macro/addr1[3] 0.6401 ns (at most 0.04)
         fail port_buffers: 42 ports meet logic with no buffer or pad between: host_rx_valid, phy_wake[4], ...
   FAIL  clocks       15 of 16 items passed
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.6817 ns (at most 1.2),
              u_sleep_wake.pulse[2].u_pulse.remaining[2]$_DFFE_PP0P_/CLK at 2.428, mean 4.11
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 7.7 ns
              FAIL host transmit: a word without host_tx_first outside a frame (headless frame)
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 18 cells differ between the GDS and the database: u_buffer.bank[0].high.macro
              (sky130_sram_2kbyte_1rw1r_32x512_8) is not at (2034.35, 820.63) in the GDS, ...
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Diagnosis and fixes
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - slew at ss
     - the scan enable's branches, rebuffered by timing repair, are held constant by case analysis in both modes,
       so repair never saw their slew
     - route and ECO repair the scan enable with its case analysis lifted (541df82)
   * - slew on SRAM pins
     - the SRAMs' Liberty limits address and mask pins to 0.04 ns, which no cell meets
     - listed as macro pins held to the constraints' 1.5 ns (fb3c429)
   * - port buffers
     - placement repair buffered only ports that broke a limit
     - every switching port buffered before repair (cd05897)
   * - shift port skew
     - in shift all four trees run from scan_clk; the aon_clk tree arrives 1.7 ns before core_clk's
     - rmii_ref and aon_clk roots delayed to within 0.5 ns of core_clk's mean (056d405)
   * - gatesim
     - the host and MAC monitors judged outputs before the first reset had acted (random start states)
     - monitors start once the reset has acted (8752c5d); all runs also pass from random starts of the RTL
   * - lvs
     - the GDS merge looked up the macro LEFs beside the DEF and placed the SRAMs as empty outlines
     - LEF views passed by absolute path (d5702a7)
   * - mutants
     - no run drove test_mode, so the reset bypass and clock muxes were untested
     - a test-mode run (ba69ef0)

A scratch flow with these fixes (build folder ``build/trial``) then passed ``--only electrical,clocks,lvs``
(19 of 19, 16 of 16, 11 of 11).
