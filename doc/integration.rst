Ethernet switch block: integration notes
========================================

``esw`` is the zonal gateway's eight-port Ethernet switch with TC10 sleep and wake control: seven RMII MACs, a
32-bit host port, an AXI4-Lite slave and the PHY sideband, in sky130 at 75 MHz, one flat level with nine SRAM
macros. These notes are for the top-level owner. The ports and registers are specified in ``doc/interface.rst``,
and the plan with its floorplan and clocking in ``doc/specification.rst``.

The figures come from the final layout of release 1.0 and its reports (``make clock-report``, ``hold-report``,
``risk-report``, ``port-report`` and ``pin-table``), each corner timed in its own session on its own extraction.
The run that signed the layout off is named in ``runs/README.rst``. Figures that rest on the SRAMs' typical-only
views are marked as estimates.


Hand-off views
--------------

``make handoff`` builds the whole set from a clean checkout into ``build/esw/handoff_set/``, runs the integration
check on it and writes ``MANIFEST.txt``, which gives each file's content, corner or mode, the stage and log that
made it, its size and checksum, and the commit.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - notes
   * - ``esw.gds``
     - the routed block with the nine SRAM layouts merged
     - pin shapes on each metal's pin layer
   * - ``esw.v``
     - the scan-inserted netlist of the final layout, without fill, decap and tap cells
     - chains stitched, lockup latches in place
   * - ``esw_scan_chains.txt``
     - the 16 chains from ``scan_in`` to ``scan_out`` in shift order, with their lockup latches
     - traced again in the handed-off netlist
   * - ``esw_func.sdc``, ``esw_shift.sdc``
     - both modes' constraints, written resolved
     - port budgets name register clock pins inside the block, so they apply when the top times the block flat
   * - ``esw.lef``
     - abstract: outline, pins, every layer the block uses blocked over the die, power pins
     - serves every corner
   * - ``esw_slow.lib``, ``esw_typical.lib``, ``esw_fast.lib``
     - timing models of the functional mode at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V, -40 C)
     - each written in a session that loads its corner's cells alone
   * - ``esw_slow.spef``, ``esw_typical.spef``, ``esw_fast.spef``
     - parasitics with maximum, nominal and minimum RC
     - for flat timing of the netlist
   * - ``esw_hold_buffers.txt``, ``.csv``
     - every hold buffer classed by the hold path it repairs
     - see *Hold buffers*
   * - ``esw_pins.rst``, ``esw_port_margins.rst``
     - the two tables under *Pins* and *Port margins*
     -
   * - ``integration_check.txt``
     - the check described below
     -

The integration check reads the LEF and each Liberty back in a fresh session. It compares their pins, directions
and bus widths with the netlist's ports and with each other across the corners, and requires a setup and a hold
arc on every used input and a clock-to-output arc on every output. It then times a small wrapper that puts a
register on the matching top clock before each input and after each output, and fails on any unconstrained
endpoint. The wrapper's registers are clocked without a tree, so its hold slack is negative by about the block's
insertion (-2.94 ns at ss, -1.12 ns at ff); the check reports it and does not fail on it. It also requires
clock-to-output to fall from ss to tt to ff, which catches a fast model written with the slow cells loaded. ``make integration-check-bad`` renames one pin in a copy and passes only if the check fails.

The models need care in four points:

- They cover the functional mode. Scan shift is timed flat from the netlist, SPEF and ``esw_shift.sdc``.
- The model writer leaves out exceptions with ``-to`` or ``-through``. The sideband, wake and ``scan_out`` outputs
  appear as ordinary clock-to-output arcs of their registers, which is tighter than their 10 ns and 13.333 ns
  bounds.
- The models' setup and hold checks include the block's own 5% derates, while their clock-to-output arcs do not.
  A top that derates the model again counts the derate twice on the checks.
- The constraints' port budgets resolve their reference pins against tt arrivals in the typical session.

Five inputs are unloaded and have no arcs: ``host_rx_keep[0]``, ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``.
Keep is contiguous from byte 0, and the registers are accessed whole.


Pins
----

The pins lie on the west, south and east edges and the southwest corner. The north edge has none. The RMII pins
of the seven ports are interleaved between 203 and 699 um on the west edge, the sideband at 760 to 922 um, and the
host port, AXI4-Lite and ``irq`` in the lowest 612 um of the east edge, south of the buffer array. All signal pins
are on met3 (west and east) or met2 (south).

.. include:: generated/esw_pins.rst

Every input is timed as driven by ``sky130_fd_sc_hd__buf_4`` (clocks by ``sky130_fd_sc_hd__clkbuf_8``) and every
output as driving 20 fF. The top should keep its drivers and loads within these.


Clocks
------

- All five clocks enter at the southwest corner, beside the clock unit.
- ``core_clk`` (75 MHz) and ``axi_clk`` (37.5 MHz) must reach the block's pins with their rising edges aligned,
  because paths between them are timed as single-cycle paths. Any misalignment at the pins adds to the block's own
  insertion difference.
- The half-cycle read of the SRAM macros uses the low phase of ``core_clk``. Its margin assumes a 50% duty cycle.
- ``rmii_ref`` is the board oscillator shared with the PHYs. RMII is timed against the clock at the block's pin,
  so the top must bring ``rmii_ref`` to the pin with the edge that the PHYs see.
- ``aon_clk`` must run whenever the block is powered. The 8 ms and 16 ms windows are exact counts of it, so it must
  be within 1% of 1 MHz for the TC10 timers. The wake filter thresholds hold for 0.68 to 2.3 MHz.
- ``axi_clk`` may be stopped while ``aon_clk`` runs. Sleep and wake events then wait in the block.
- ``scan_clk`` reaches all four trees through the clock muxes when ``test_mode`` is high.

The top's clock unit has to balance its own tree against these insertions. The host and AXI budgets count from
the mean arrival at the block's registers, so the top sees the block's ports at the mean below.

.. list-table:: Clock insertion at the register and SRAM clock pins (ns, least / mean / most, extracted, no derate)
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``
     - 4.39 / 4.61 / 4.79
     - 2.41 / 2.51 / 2.58
     - 1.59 / 1.66 / 1.70
   * - ``axi_clk``
     - 4.48 / 4.56 / 4.59
     - 2.43 / 2.48 / 2.49
     - 1.60 / 1.63 / 1.64
   * - ``rmii_ref``
     - 4.61 / 4.75 / 4.87
     - 2.46 / 2.54 / 2.61
     - 1.59 / 1.66 / 1.70
   * - ``aon_clk``
     - 3.88 / 3.90 / 3.92
     - 2.11 / 2.12 / 2.13
     - 1.40 / 1.41 / 1.42

``core_clk`` and ``axi_clk`` means differ by 0.05 ns at ss, 0.03 ns at tt and 0.02 ns at ff, against the 0.3 ns
allowed. Skew is 0.39 ns at most (``core_clk`` at ss). The 3.5 ns insertion limit is met at tt and ff and missed at
ss in every domain, and the miss stands in the block's pending list. The specification's clocking section gives
the stage-by-stage budget and the trees that were tried.

In ``shift`` the four trees run from ``scan_clk``; its mean insertion into each domain is 4.70 ns (``core_clk``),
4.65 (``axi_clk``), 4.84 (``rmii_ref``) and 3.97 (``aon_clk``) at ss, and 1.44 to 1.69 ns at ff. The tester's
budgets count from the mean arrival of ``scan_clk``.


Budgets and port margins
------------------------

.. list-table:: Port budgets (ns, outside the block, against the clock named)
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input or output delay, max / min
   * - RMII receive
     - func
     - ``rmii_ref`` at the pin
     - 9.0 / 3.0
   * - RMII transmit
     - func
     - ``rmii_ref`` at the pin
     - 8.0 / -2.5 (8 ns of setup and 2.5 ns of hold for the PHY)
   * - host port in / out
     - func
     - ``core_clk``, mean arrival at the registers
     - 6.0 / 0 and 5.3 / 0
   * - AXI4-Lite and ``irq``
     - func
     - ``axi_clk``, mean arrival at the registers
     - 13.0 / 0 each way
   * - sideband, wake, resets
     - func
     - none: asynchronous to a synchronizer
     - 10 ns bound on the wire and buffers, no hold
   * - every signal pin
     - shift
     - ``scan_clk``, mean arrival at the registers
     - 12.0 / 0 each way

The margins that the block leaves at its ports, worst over each group, are below. The tightest is RMII transmit
setup at ss (0.86 ns): the whole ``rmii_ref`` tree counts against the PHY's budget, and the path carries about
3.3 ns of delay cells for the PHY's 2.5 ns hold. Host input setup at ss keeps 1.31 ns and AXI input hold at ff
0.16 ns.

.. include:: generated/esw_port_margins.rst


Resets
------

- The four resets are active low and may be asserted and released at any time, each alone. Inside the block each
  is synchronized by two flops in its own domain clock, for assertion and for release. A domain enters reset on the
  second rising edge of its clock after the pin falls and leaves it on the second after the pin rises.
- A reset takes effect only while its clock runs, and must stay low for at least 3 cycles of its clock (core
  40 ns, axi 80 ns, rmii 60 ns, aon 3 us).
- At power-up, hold every reset low until its clock has run at least 3 cycles. Any order of release is allowed.
  The usual one is ``aon_rst_n`` first, since the sleep and wake unit keeps running, then ``rmii_rst_n`` and
  ``core_rst_n``, then ``axi_rst_n`` once the processor's interconnect runs.
- The RMII receive pins are sampled during an rmii reset too. A frame already on the line when the domain leaves
  reset is ignored, and one that starts in the first cycle after is received.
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

The chains are stitched by location: 15,342 flops in 16 chains of 958 and 959, with 19 ``dlxtn`` lockup latches
where a chain changes domain. Every chain has one at its step from ``rmii_ref`` to ``core_clk``; two chains step on
to ``axi_clk`` and one to ``aon_clk``. The SRAM arrays are not in the chains and are not tested by scan. The shift
simulation of the final netlist (``make scan-sim SCAN_STAGE=final``) shifts 2,925 cycles through all 16 chains
with no wrong bit. Only shift is signed off; the capture cycle with ``scan_en`` low is not a mode of the
constraints.


Hold buffers
------------

Every hold buffer is classed by the hold path with the least slack through it, over both modes and the three
corners, each timed on its own extraction. Scan comes first, then I/O, macro, cross-domain and within-domain.

.. list-table:: Hold buffers, final layout (share of 751,000 um2 of standard-cell area; limit 8%)
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share
     - needed in func / shift (at ff)
   * - scan
     - 649
     - 2,857
     - 0.38%
     - 613 / 36
   * - I/O
     - 390
     - 3,124
     - 0.42%
     - 91 / 299
   * - macro
     - 0
     - 0
     - 0
     -
   * - cross-domain
     - 1
     - 4
     - 0.00%
     - 1 / 0
   * - within-domain
     - 2,130
     - 12,831
     - 1.71%
     - 122 / 2,008
   * - total
     - 3,170
     - 18,816
     - 2.50%
     - 827 / 2,343

Every buffer's least slack lies at ff. The scan class counts functional-mode paths into the flops' SCD pins too,
because the scan flops check hold on SCD whatever SCE holds. Most within-domain buffers sit on paths that are timed
only in ``shift``, where all four domains run from one ``scan_clk`` with trees that differ by up to 0.86 ns; they
also keep the capture cycle safe.


Known risks, measured
---------------------

These figures come from ``make risk-report``, with the constraints' derates (cells and nets 0.95 and 1.05, SRAM
macros 0.90 and 1.10).

RMII receive hold
~~~~~~~~~~~~~~~~~

The 28 receive pins (``rmii_rxd``, ``rmii_crs_dv``, ``rmii_rx_er``) are timed against ``rmii_ref`` at the pin, so
the tree's insertion comes straight off their 3 ns minimum input delay. At ss the tree reaches the pin registers at
4.9 to 5.0 ns, and without delay cells the pins would miss hold by 1.2 to 1.6 ns. Repair put 7 or 8 delay cells on
every pin (223 in all, mostly ``dlygate4sd3_1`` and ``clkdlybuf4s50_1``), about four times what ss needs. Hold is met
with over 3.3 ns at every corner and setup keeps 7 ns at ss, so the excess costs area only. tt and ff would meet
hold without a delay cell. ``core_clk`` did not come down, so the ``rmii_ref`` padding for shift stayed as it was.

.. list-table:: RMII receive pins (ns)
   :header-rows: 1

   * - corner
     - ``rmii_ref`` at the pin registers
     - delay cells per pin
     - their delay
     - worst hold slack
     - hold slack without them
     - worst setup slack
   * - ss
     - 4.88 to 5.01
     - 7 to 8
     - 5.58 to 6.11
     - 4.26
     - -1.58 to -1.21
     - 6.97
   * - tt
     - 2.62 to 2.69
     - 7 to 8
     - 2.90 to 3.24
     - 3.55
     - +0.50 to +0.71
     - 8.73
   * - ff
     - 1.71 to 1.76
     - 7 to 8
     - 1.90 to 2.11
     - 3.39
     - +1.39 to +1.49
     - 9.26

Scan across four domains
~~~~~~~~~~~~~~~~~~~~~~~~

In shift a lockup latch holds each bit for half a ``scan_clk`` period, so the next domain sees at least 19.98 ns
of hold slack. The tightest check is the last flop of a domain into its own latch, 0.22 ns at ff.

.. list-table:: Domain steps in the chains (ns)
   :header-rows: 1

   * - step
     - latches
     - hold into the latch, ss / tt / ff
     - hold from the latch to the next domain
     - tree difference at ss
   * - ``rmii_ref`` to ``core_clk``
     - 16
     - 0.79 / 0.38 / 0.22
     - 19.98
     - -0.35 to -0.12
   * - ``core_clk`` to ``axi_clk``
     - 2
     - 0.94 / 0.46 / 0.27
     - 20.00
     - -0.02 to +0.11
   * - ``core_clk`` to ``aon_clk``
     - 1
     - 1.79 / 0.89 / 0.56
     - 20.46
     - -0.73

From ``scan_clk`` the trees take 11 to 12 stages into ``core_clk``, 13 to 14 into ``axi_clk``, 10 to 11 into
``rmii_ref`` and 16 into ``aon_clk``, whose balance buffers make up for its small tree.

Typical-only SRAM views (estimates)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have a typical view only (1.8 V, 25 C), read at every corner. The derate scales their clock-to-output
arc, not their setup and hold checks, so the margin into a macro is the slack on the typical check.

.. list-table:: Macro checks (ns, estimates)
   :header-rows: 1

   * - check
     - worst pin
     - slack
     - what the margin covers
   * - hold at ff, into a macro
     - link memory ``din0[30]``
     - 0.34
     - a real hold time up to 0.28 ns (typical -0.06)
   * - hold at ff, from a macro
     - address table ``dout1[19]``
     - 6.92
     - any clock-to-output delay
   * - setup at ss, into a macro
     - bank 0 ``addr0[4]``
     - 1.15
     - a real setup time up to 1.25 ns (typical 0.10)
   * - half-cycle read at ss
     - bank 2 ``dout1[26]``
     - 2.58
     - a clock-to-output up to 3.05 ns, 7.2 times typical

The half-cycle read keeps about half the 5.19 ns that the plan estimated: five buffers between the macro and the
read register take 2.06 ns, and the read enable's setup takes 0.87 ns. The top should keep the macro derate, treat
these figures as estimates, and not count on the 0.28 ns of hold or 1.15 ns of setup at the macro pins until ss and
ff views of the macros exist.

Arbitration, steering and read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write port is arbitrated, bank-selected and steered in one cycle; its worst path runs from an ingress register
through the grant and the steering multiplexer to ``addr0`` in 31 stages. Repair put no hold buffer on any path
into the six bank macros or from their read data, so hold delay costs these paths no setup margin.

.. list-table:: Buffer paths (ns)
   :header-rows: 1

   * - group
     - pins
     - worst setup at ss
     - worst hold at ff
     - hold buffers
   * - write (``csb0``, ``addr0``, ``din0``)
     - 252
     - 1.15
     - 0.50
     - 0
   * - read address (``csb1``, ``addr1``)
     - 60
     - 1.47
     - 0.57
     - 0
   * - read data (``dout1`` to the read registers)
     - 192
     - 2.58 (estimate)
     - 7.03
     - 0


Power and IR drop
-----------------

- The grid has met4 straps (1.6 um every 55.2 um, vertical) and met5 straps (3.2 um every 68 um, horizontal) over
  the met1 rails. The met5 straps are the block's power pins: VDD and VSS alternate, each spanning the core from
  the west edge to the east edge. The top joins them at their ends on both edges, where the block's IR analysis
  feeds them. The SRAMs' met4 rings (``vccd1``, ``vssd1``) are joined to the met5 straps that cross them.
- The static drop limit is 3% per rail, counting 5 mW for each of the nine SRAMs. In a hierarchy the drops of the
  levels add, so the limit is shared out. We give the block 1.5% and leave 1.5% to the top, from its supply to the
  ends of the block's met5 straps. The block drops 0.47% on VDD and 0.46% on VSS (8.5 mV worst) at 137 mW.
- Power on the sustained workload's activity at tt is 137 mW.


SRAM macros
-----------

The six ``sky130_sram_2kbyte_1rw1r_32x512_8`` and three ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros are timed
with their typical view and a 10% derate at every corner. The figures under *Known risks* that rest on them are
estimates, and the Liberty views we hand off carry the same estimate on any arc through them. No functional path
runs between a block pin and an SRAM.
