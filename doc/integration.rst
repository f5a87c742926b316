Ethernet switch block: integration notes
========================================

``esw`` is the zonal gateway's eight-port Ethernet switch with TC10 sleep and wake control: seven RMII MACs, a
32-bit host port, an AXI4-Lite slave and the PHY sideband, in sky130 at 75 MHz, one flat level with nine SRAM
macros. These notes are for the top-level owner. The ports and registers are specified in ``doc/interface.rst``,
and the plan with its floorplan and clocking in ``doc/specification.rst``.

The figures below come from the final layout of sign-off run signoff4 (runs/signoff4.rst), placed, clock-treed,
routed and extracted by our flow. A figure that no run has measured is marked "not yet measured".


Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - notes
   * - GDS
     - the routed block with its macros merged
     - pin shapes on each metal's pin layer
   * - LEF
     - abstract: outline, pins, obstructions on met1 to met4, power pins on met4 and met5
     - met5 carries only the block's power straps
   * - Liberty
     - timing model per corner: ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C
     - paths through the SRAM macros rest on their typical view and are estimates
   * - netlist
     - the scan-inserted gate-level netlist, chains stitched
     - matches the GDS
   * - SPEF
     - parasitics of the routed block
     - for flat timing at the top, if the top chooses it
   * - SDC
     - ``func`` and ``shift``
     - clocks, port budgets and every exception with its reason
   * - hold-buffer report
     - hold buffers by class (I/O, cross-domain, macro, scan) as a share of standard-cell area
     - limit 8%

The block is one level, so nothing inside it needs flat timing across a hierarchy.


Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - southwest corner
     - ``core_clk``, ``axi_clk``, ``rmii_ref``, ``aon_clk``, ``scan_clk``, ``core_rst_n``, ``axi_rst_n``,
       ``rmii_rst_n``, ``aon_rst_n``
   * - west, within 700 um of the southwest corner
     - RMII of the seven PHYs
   * - west, north of the RMII pins
     - PHY sideband
   * - east, south of the buffer (lowest 600 um)
     - host port, AXI4-Lite, ``irq``
   * - south
     - ``wake_in``, ``wake_out``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Every input is timed as driven by ``sky130_fd_sc_hd__buf_4`` (clocks by ``sky130_fd_sc_hd__clkbuf_8``), and every
output as driving 20 fF. The top should keep its drivers and loads within these.


Clocks
------

- All five clocks enter at the southwest corner, beside the clock unit.
- ``core_clk`` (75 MHz) and ``axi_clk`` (37.5 MHz) must reach the block's pins with their rising edges aligned,
  because paths between them are timed as single-cycle paths. Any misalignment at the pins adds to the block's own
  insertion difference, which is held within 0.3 ns.
- The half-cycle read of the SRAM macros uses the low phase of ``core_clk``. The margin assumes a 50% duty cycle,
  and every 0.1 ns of duty-cycle error comes off it (the estimated margin is 5.19 ns at ss).
- ``rmii_ref`` is the board oscillator shared with the PHYs. RMII is timed against the clock at the block's pin,
  so the top must bring ``rmii_ref`` to the pin with the same edge the PHYs see.
- ``aon_clk`` must run whenever the block is powered. The 8 ms and 16 ms windows are exact counts of it, so it must
  be within 1% of 1 MHz for the TC10 timers. The wake filter thresholds hold for 0.68 to 2.3 MHz.
- ``axi_clk`` may be stopped while ``aon_clk`` runs. Sleep and wake events then wait in the block, and each reaches
  ``IRQ_STATUS`` within 10 us of its event, or of ``axi_clk`` restarting.
- Host and AXI budgets (6 and 5.3 ns, 13 and 13 ns) are counted from the mean clock arrival at the block's
  registers. The top balances its own tree to the insertion figures below.

.. list-table:: Clock insertion to balance against (ns, final layout, least / mean / most over each domain's sinks)
   :header-rows: 1

   * - clock
     - ss (extracted)
     - tt (placement estimate)
     - ff (extracted)
   * - ``core_clk``
     - 4.39 / 4.61 / 4.79
     - 2.61 / 2.72 / 2.90
     - 1.59 / 1.66 / 1.70
   * - ``axi_clk``
     - 4.15 / 4.22 / 4.25
     - 2.58 / 2.60 / 2.62
     - 1.48 / 1.51 / 1.53
   * - ``rmii_ref``
     - 4.61 / 4.75 / 4.87
     - 2.67 / 2.79 / 2.86
     - 1.59 / 1.66 / 1.70
   * - ``aon_clk``
     - 3.88 / 3.90 / 3.92
     - 2.32 / 2.33 / 2.34
     - 1.40 / 1.41 / 1.42
   * - ``scan_clk`` (through each domain's mux)
     - as the domain's own clock, from the same tree
     - as the domain's own clock
     - as the domain's own clock

These are the late arrivals at the corner's nominal delays, without the constraints' derates (make clock-report).
The ``rmii_ref`` and ``aon_clk`` trees are delayed at their roots to within 0.5 ns of ``core_clk``, because in shift
all four trees run from ``scan_clk`` and the tester times every pin against it.

The limit of 3.5 ns insertion is not met at ss by any domain; tt and ff meet it. Skew is at most 0.39 ns
(``core_clk`` at ss). ``core_clk`` and ``axi_clk`` means differ by 0.39 ns at ss, over the 0.3 ns limit, and by
0.13 ns at tt and 0.14 ns at ff. Both misses stand as open items in the block's pending list. The plan's estimate was about 3.2 ns for ``core_clk`` and ``axi_clk`` at ss,
2.1 ns at tt and 1.6 ns at ff. The top should balance its own tree to the measured figures, not to the plan's.


Resets
------

- The four resets are active low and may be asserted and released at any time, each alone. Inside the block each
  is synchronized by two flops in its own domain clock, for assertion and for release. A domain enters reset on the
  second rising edge of its clock after the pin falls and leaves it on the second after the pin rises.
- A reset takes effect only while its clock runs. A reset must stay low for at least 3 cycles of its clock (core
  40 ns, axi 80 ns, rmii 60 ns, aon 3 us).
- The RMII receive pins are sampled during an rmii reset too. A frame already on the line when the domain leaves
  reset is ignored, and one that starts in the first cycle after is received.
- At power-up, hold every reset low until its clock has run at least 3 cycles. Until then the synchronizers and the
  logic behind them are undefined.
- With ``test_mode`` high the synchronizers are bypassed and the reset pins act directly on the registers.
- What each interface does during and after each reset is listed in ``doc/interface.rst``. In short, a core reset
  empties the switch, an axi reset restores the default configuration but keeps the wake maps, an rmii reset
  silences the MACs, and an aon reset ends every sleep request and wake pulse.


Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - 1 in test: every domain on ``scan_clk``, reset synchronizers bypassed, SRAMs disabled. Tie or drive to 0 in
       functional use.
   * - ``scan_en``
     - 1 to shift. It also enables every clock gate.
   * - ``scan_clk``
     - 25 MHz shift clock
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, 12 ns budgets each way against ``scan_clk``

The chains are stitched by location, with lockup latches wherever a chain crosses from one clock domain to another.
The SRAM arrays are not in the chains and are not tested by scan.

.. list-table:: Chains (from the scan run)
   :header-rows: 1

   * - item
     - value
   * - flops per chain, shortest and longest
     - 958 and 959 (15,342 in all)
   * - lockup latches
     - 17


Power and IR drop
-----------------

- The grid uses met4 (vertical) and met5 (horizontal) straps, and the top connects to the met5 straps. Strap
  figures are derived in the flow and entered in the specification.
- The block's static IR-drop limit is 3% per rail (54 mV at 1.80 V), counting 5 mW for each of the nine SRAMs. The
  block is flat and spends the whole 3% inside itself, from its power pins to every cell.
- The top's drop from its supply to the block's power pins adds to this. In a hierarchy the limit is shared out
  between the levels, so the gateway's budget must leave its own share on top of the block's 3%.
- Power of the standard cells is taken from the sustained workload's activity: not yet measured.


SRAM macros
-----------

The six ``sky130_sram_2kbyte_1rw1r_32x512_8`` and three ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros have typical
Liberty only (1.8 V, 25 C). We time them at every corner with that view and a 10% derate. The half-cycle read margin
and macro hold at ff are therefore estimates, and the Liberty views we hand off carry the same estimate. Where the
top re-times the block flat, it should use the same derate and treat the result as an estimate too.
