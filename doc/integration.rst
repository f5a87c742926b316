Ethernet switch block: integration notes
========================================

``esw`` is the zonal gateway's eight-port Ethernet switch with TC10 sleep and wake control: seven RMII MACs, a
32-bit host port, an AXI4-Lite slave and the PHY sideband, in sky130 at 75 MHz, one flat level with nine SRAM
macros. These notes are for the top-level owner. The ports and registers are specified in ``doc/interface.rst``,
and the plan with its floorplan and clocking in ``doc/specification.rst``.

The figures come from the final layout of release 1.1 and its reports (``make clock-report``, ``hold-report``,
``risk-report``, ``port-report`` and ``pin-table``), each corner timed in its own session on its own extraction.
The run that signed the layout off is named in ``runs/README.rst``. Figures that rest on the SRAMs' typical-only
views are marked as estimates.


Hand-off views
--------------

``make handoff`` builds the whole set from a clean checkout into ``build/esw/handoff_set/``, runs the integration
check on it and writes ``MANIFEST.txt``, which gives each file's content, corner or mode, the stage and log that
made it, its size and checksum, and the commit. Release 1.2's set is built by ``make eco-handoff``, which runs
``make handoff`` on the ECO's final database in ``build/eco/handoff_set/``.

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
   * - ``esw_CORNER_late.lib``, ``esw_CORNER_early.lib``
     - late and early timing models of the functional mode at ``slow`` (ss, 1.60 V, 100 C), ``typical`` (tt,
       1.80 V, 25 C) and ``fast`` (ff, 1.95 V, -40 C)
     - each written in a session of its own that loads its corner's cells alone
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
     - the check described below, headed by the build, views and commit it ran on
     -

Timing models
~~~~~~~~~~~~~

The models carry the block's own OCV, as its sign-off applies it: 0.95 and 1.05 on cells and wires, 0.90 and 1.10
on the SRAMs. Each arc also carries the block's clock tree from the clock pin to its registers, extracted at the
model's corner.

- The setup and hold checks at the inputs take the data path late and the tree early for setup, and the reverse
  for hold. Both libraries hold the same checks.
- Every output has a late and an early clock-to-output arc, from its slowest and its fastest path. The late
  library scales both by the late derate and the early library by the early one.
- The late library gives each input its whole capacitance of wire and pins. The early library gives a long input
  less, because a lumped load overstates the delay of the top's driver where the wire's resistance hides part of
  it. The value is the one at which the constraints' ``buf_4``, timed into the lumped load and through the model's
  hold check, gets no more hold slack than on the extracted wire (``host_rx_data[6]`` at ss: 0.126 of 0.165 pF,
  which would otherwise have given it 0.077 ns more).
- The clock-tree arcs give the nominal insertion, for balancing.
- There is no clock uncertainty and no driving cell.

The top reads the late library with ``read_liberty -max`` and the early one with ``-min``, and times them with
propagated clocks, since with ideal clocks the timer takes the models' clock-tree paths off their arcs and the
block's insertion is lost. It adds no derate to the models' arcs. Its own OCV goes on its own cells, wires and
clock latency, its clock uncertainty on every check, and its registers are balanced to the block's mean insertion
of each domain at each corner (*Clocks*). The early capacitances hold for drivers no stronger than ``buf_4``. A
stronger driver on a long input is timed flat.

The models need care in three more points:

- They cover the functional mode. Scan shift is timed flat from the netlist, SPEF and ``esw_shift.sdc``.
- The model writer leaves out exceptions with ``-to`` or ``-through``. The sideband, wake and ``scan_out`` outputs
  appear as ordinary clock-to-output arcs of their registers, which is tighter than their 10 ns and 13.333 ns
  bounds.
- The constraints' port budgets resolve their reference pins against tt arrivals in the typical session.

Five inputs are unloaded and have no arcs: ``host_rx_keep[0]``, ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``.
Keep is contiguous from byte 0, and the registers are accessed whole.

Integration check
~~~~~~~~~~~~~~~~~

The check reads the LEF and both libraries of each corner in a fresh session. It compares their pins, directions,
bus widths and arcs with the netlist's ports, with each other and across the corners, and requires a setup and a
hold arc on every used input and a clock-to-output arc on every output. Clock-to-output must fall from ss to tt to
ff, which catches a fast model written with the slow cells loaded.

It then builds a small wrapper with a register at the top before each input and after each output, clocked with
the block's mean insertion of its domain at the corner and the top's 5% derate on that latency and on the
wrapper's registers. The functional constraints' uncertainty applies to every check. Each corner's wrapper is
timed twice:

- on the late and early models
- flat, with the wrapper's registers put into the block's netlist on its port nets, the corner's SPEF, the
  derates of ``esw_func.sdc`` and the functional mode's constants, as the block's own sign-off times the layout

We put the registers into the block's module, rather than time it as an instance, because read through a
hierarchy the port nets lose the wire between the top's register and the block's first cell. The check fails on
any violation in either run, and wherever the models' setup or hold slack at a boundary pin exceeds the flat slack
by more than 20 ps (``INTEGRATION_TOLERANCE``). One line a corner gives the worst slack of both runs and the
largest pessimism and optimism of the models.

Three targets show the check failing as designed. Each passes only if the check fails:

- ``make integration-check-bad`` renames one pin in a copy of the fast late model.
- ``make integration-check-nolatency`` clocks the wrapper without the block's insertion, and must fail on hold.
- ``make integration-check-nominal`` takes the models written without derate, as release 1.1 handed them off,
  for both libraries, and must find them optimistic.

.. list-table:: Integration check of release 1.2 by ``make eco-handoff``, on the ECO layout of trial14 (ns)
   :header-rows: 1

   * - corner
     - setup, models / flat
     - hold, models / flat
     - largest pessimism
     - largest optimism
     - hold without the insertion
     - release 1.1 models, largest optimism
   * - ss
     - 7.317 / 7.317
     - 0.974 / 0.976
     - 0.222 (``host_rx_data[6]`` hold)
     - 0.005
     - -3.220
     - 0.461 (``scan_out[13]`` setup)
   * - tt
     - 10.031 / 10.036
     - 0.442 / 0.441
     - 0.120 (``host_rx_data[6]`` hold)
     - 0.002
     - -1.859
     - 0.245 (``scan_out[13]`` setup)
   * - ff
     - 11.094 / 11.095
     - 0.243 / 0.243
     - 0.073 (``host_rx_data[6]`` hold)
     - 0.001
     - -1.287
     - 0.160 (``scan_out[13]`` setup)

The models agree with flat timing within 14 ps at every pin but the host and AXI inputs with long wires, where
they are pessimistic, most at ``host_rx_data[6]`` (0.165 pF): 0.22 ns of hold and 0.12 ns of setup at ss. There
the early capacitance is set for a ``buf_4``, which is stronger than the wrapper's register, and the late one is
lumped. The release 1.1 models, from that release's final database, read up to 0.41 ns more setup slack and
0.39 ns more hold slack at the inputs at ss than flat timing, and 0.46 and 0.45 ns at the outputs.


Pins
----

The pins lie on the west, south and east edges and the southwest corner. The north edge has none. The RMII pins
of the seven ports are interleaved between 245 and 699 um on the west edge, the sideband at 760 to 1,079 um, and the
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
     - 4.35 / 4.67 / 4.86
     - 2.37 / 2.53 / 2.61
     - 1.56 / 1.66 / 1.70
   * - ``axi_clk``
     - 4.57 / 4.68 / 4.72
     - 2.50 / 2.56 / 2.58
     - 1.66 / 1.70 / 1.71
   * - ``rmii_ref``
     - 3.18 / 3.35 / 3.45
     - 1.72 / 1.82 / 1.88
     - 1.13 / 1.20 / 1.24
   * - ``aon_clk``
     - 2.32 / 2.33 / 2.34
     - 1.27 / 1.28 / 1.29
     - 0.85 / 0.85 / 0.86

``core_clk`` and ``axi_clk`` means differ by 0.01 ns at ss, 0.03 ns at tt and 0.04 ns at ff, against the 0.3 ns
allowed. Skew is 0.50 ns at most (``core_clk`` at ss). The 3.5 ns insertion limit is met at every corner by
``rmii_ref`` and ``aon_clk``, and at tt and ff by all four; ``core_clk`` and ``axi_clk`` miss it at ss, and the
miss stands in the block's pending list. Against release 1.0, ``rmii_ref`` arrives 1.4 ns earlier at ss and
``aon_clk`` 1.6 ns earlier, since the shift balance now sits on the ``scan_clk`` branch and the ``rmii_ref`` tree
is shallower; ``core_clk`` is 0.07 ns later, with 3,105 more registers behind clock gates, and ``axi_clk``,
balanced to it, 0.13 ns later. The specification's clocking section gives the
stage-by-stage budget and the trees that were tried.

In ``shift`` the four trees run from ``scan_clk``; its mean insertion into each domain at ss is 4.83 ns
(``core_clk``), 4.84 (``axi_clk``), 4.70 (``rmii_ref``) and 4.37 (``aon_clk``), within 0.47 ns of each other, and
1.57 to 1.75 ns at ff. ``rmii_ref`` and ``aon_clk`` reach that by buffers on their own ``scan_clk`` branch in front
of their clock muxes, which act in shift only. The tester's budgets count from the mean arrival of ``scan_clk``.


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

The margins that the block leaves at its ports, worst over each group, are below. In ``func`` the tightest are RMII
transmit hold at ff (0.08 ns) and host input hold at ff (0.16 ns); RMII transmit setup at ss keeps 2.25 ns, against
0.86 ns in release 1.0, since the ``rmii_ref`` tree is 1.4 ns shorter. In ``shift`` the RMII receive pins keep
0.03 ns of hold at ff and the AXI inputs 0.07 ns, the repair's margin less what extraction added.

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
     - 1 in test: every domain on ``scan_clk``, reset synchronizers bypassed, SRAM chip selects off and their clock
       gates open. Tie or drive to 0 in functional use.
   * - ``scan_en``
     - 1 to shift. It also opens every clock gate of registers.
   * - ``scan_clk``
     - 25 MHz shift clock
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, 12 ns budgets each way against ``scan_clk``

The chains are stitched by location: 15,342 flops in 16 chains of 958 and 959, with 16 ``dlxtn`` lockup latches
where a chain changes domain. Thirteen chains have one at their step from ``rmii_ref`` to ``core_clk``, two step on
to ``axi_clk`` and one to ``aon_clk``; two chains stay in ``core_clk``. The spare flip-flops are on no chain. The SRAM arrays are not in the chains and are not tested by scan. The shift
simulation of the final netlist (``make scan-sim SCAN_STAGE=final``) shifts 2,925 cycles through all 16 chains
with no wrong bit. Only shift is signed off; the capture cycle with ``scan_en`` low is not a mode of the
constraints.


Hold buffers
------------

Every hold buffer is classed by the hold path with the least slack through it, over both modes and the three
corners, each timed on its own extraction. Scan comes first, then I/O, macro, cross-domain and within-domain.

.. list-table:: Hold buffers, final layout (share of 717,633 um2 of standard-cell area without spares; limit 8%)
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share
     - needed in func / shift (at ff)
   * - scan
     - 40
     - 155
     - 0.02%
     - 33 / 7
   * - I/O
     - 96
     - 857
     - 0.12%
     - 62 / 34
   * - macro
     - 0
     - 0
     - 0
     -
   * - cross-domain
     - 0
     - 0
     - 0
     -
   * - within-domain
     - 558
     - 4,642
     - 0.65%
     - 7 / 551
   * - total
     - 694
     - 5,654
     - 0.79%
     - 102 / 592

Every buffer's least slack lies at ff. Release 1.0 had 3,170 hold buffers (2.50%). The repair now pads only the
ends that miss its margin, and the RMII receive pins carry only what ss needs (*Known risks*). Most within-domain
buffers sit on paths that are timed only in ``shift``, where all four domains run from one ``scan_clk``; they also
keep the capture cycle safe. The scan class counts functional-mode paths into the flops' SCD pins too, because the
scan flops check hold on SCD whatever SCE holds.


Known risks, measured
---------------------

These figures come from ``make risk-report``, with the constraints' derates (cells and nets 0.95 and 1.05, SRAM
macros 0.90 and 1.10).

RMII receive and transmit
~~~~~~~~~~~~~~~~~~~~~~~~~

The 28 receive pins (``rmii_rxd``, ``rmii_crs_dv``, ``rmii_rx_er``) are timed against ``rmii_ref`` at the pin, so
the tree's insertion comes straight off their 3 ns minimum input delay, and func at ss is their worst corner. In
release 1.0 the tree reached the pin registers at 4.9 to 5.0 ns at ss, and repair on the global routes put 7 or 8
delay cells on every pin (223 in all), about four times what ss needed. Now the tree reaches them at 3.4 to 3.6 ns,
and the ECO round takes out whatever hold cells the earlier repairs left on a receive path and puts back delay
cells one at a time until the pin meets the repair's margin in every scene. 15 pins carry one ``dlygate4sd1_1`` and
13 none. No pin carries more than its worst corner needs: the one cell is the smallest delay cell, and the worst
slack left is 0.18 ns at ss.

.. list-table:: RMII receive pins, func (ns)
   :header-rows: 1

   * - corner
     - ``rmii_ref`` at the pin registers, 1.0 / 1.1
     - delay cells per pin, 1.0 / 1.1
     - worst hold slack, 1.0 / 1.1
     - worst setup slack, 1.0 / 1.1
   * - ss
     - 4.88 to 5.01 / 3.44 to 3.56
     - 7 to 8 / 0 to 1
     - 4.26 / 0.18
     - 6.97 / 11.39
   * - tt
     - 2.62 to 2.69 / 1.87 to 1.93
     - 7 to 8 / 0 to 1
     - 3.55 / 1.41
     - 8.73 / 11.03
   * - ff
     - 1.71 to 1.76 / 1.23 to 1.27
     - 7 to 8 / 0 to 1
     - 3.39 / 1.92
     - 9.26 / 10.87

In ``shift`` the receive pins are timed against ``scan_clk`` and keep 0.35, 0.09 and 0.03 ns of hold at ss, tt and
ff (1.96 ns at ff in release 1.0).

The transmit pins carry delay cells after their registers for the PHY's 2.5 ns hold, and the whole ``rmii_ref`` tree
counts against the PHY's 8 ns setup. With the tree 1.4 ns shorter, setup at ss keeps 2.25 ns against 0.86 ns in
release 1.0, and hold keeps 4.89, 1.45 and 0.08 ns at ss, tt and ff (6.43, 2.26 and 0.57 ns in 1.0).

Scan across four domains
~~~~~~~~~~~~~~~~~~~~~~~~

In shift a lockup latch holds each bit for half a ``scan_clk`` period, so the next domain sees at least 19.93 ns
of hold slack. The tightest check is the last flop of a domain into its own latch, 0.24 ns at ff. The port
registers of every domain lie within the sign-off's spread of the ``scan_clk`` mean at every corner (sign-off
clocks check), and the domain means lie within 0.47 ns of each other at ss, 0.27 ns at tt and 0.18 ns at ff
(0.86 ns at ss in release 1.0).

.. list-table:: Domain steps in the chains (ns)
   :header-rows: 1

   * - step
     - latches
     - hold into the latch, ss / tt / ff
     - hold from the latch to the next domain
     - tree difference at ss
   * - ``rmii_ref`` to ``core_clk``
     - 13
     - 0.86 / 0.41 / 0.24
     - 19.94
     - +0.02 to +0.27
   * - ``core_clk`` to ``axi_clk``
     - 2
     - 1.69 / 0.87 / 0.55
     - 19.93
     - +0.06 to +0.09
   * - ``core_clk`` to ``aon_clk``
     - 1
     - 1.83 / 0.93 / 0.56
     - 20.25
     - -0.41

From ``scan_clk`` the trees take 10 to 13 stages into ``core_clk``, 16 into ``axi_clk``, 14 to 16 into
``rmii_ref`` and 18 into ``aon_clk``. The ``axi_clk`` count holds the balance buffers that keep it with
``core_clk`` in function; those of ``rmii_ref`` and ``aon_clk`` sit on their ``scan_clk`` branches and make up for
their shorter trees in shift only.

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
     - link memory ``din0[18]``
     - 0.40
     - a real hold time up to 0.34 ns (typical -0.06)
   * - hold at ff, from a macro
     - address table ``dout1[16]``
     - 6.93
     - any clock-to-output delay
   * - setup at ss, into a macro
     - bank 1 ``csb1``
     - 0.89
     - a real setup time up to 0.99 ns (typical 0.10)
   * - half-cycle read at ss
     - bank 2 ``dout1[6]``
     - 3.29
     - a clock-to-output up to 3.77 ns, 8.7 times typical

The half-cycle read keeps 3.29 ns of the 5.19 ns that the plan estimated. Each macro's clock now passes its own
clock gate, whose enable is the macro's read or write: that enable has to be ready at the gate one gate delay before
the chip select reaches the macro, and the gate check on a buffer bank's gate is the block's tightest setup path at
ss (0.53 ns on the flow's extraction, from a MAC FIFO pointer through the read arbiter). The top should keep the
macro derate, treat these figures as estimates, and not count on the 0.34 ns of hold or 0.89 ns of setup at the
macro pins until ss and ff views of the macros exist.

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
     - 1.14
     - 0.45
     - 0
   * - read address (``csb1``, ``addr1``)
     - 60
     - 0.89
     - 0.58
     - 0
   * - read data (``dout1`` to the read registers)
     - 192
     - 3.29 (estimate)
     - 6.97
     - 0


Spare cells
-----------

129 spare groups are spread over the core for metal-only changes, one to each tile of a 15 x 10 grid where the tile
is not under a macro. Each holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, a ``mux2_2``, an ``sdfrtp_1`` and a
``buf_4``, all inputs tied to the group's ``conb_1`` (low, and high on the flop's reset) and all outputs open. They
are on no scan chain, locked and ``dont_touch``, and count in the standard-cell area (11,137 um2). A change finds
them by name: ``spare_<row>_<column>_<function><n>``, the tie ``spare_<row>_<column>_tie`` and its nets
``spare_<row>_<column>_low`` and ``_high``. A patch disconnects the inputs it needs from the tie net and takes the
outputs it needs; the flop's clock must then be joined to a clock net of its domain, with the hold and tree
effects timed again.

Release 1.2 takes eight of these cells for ``IRQ_TEST`` (specification, *Release 1.2 ECO*), which are no longer
free: the flop, the mux and the buffer of ``spare_2_13``, the NOR, the first inverter and the buffer of
``spare_2_11``, and the buffers of ``spare_1_7`` and ``spare_0_10``. The table below is that of release 1.1's
layout. ``make spare-table`` writes no table for the ECO layout, since it requires every group whole and tied off.

.. include:: generated/esw_spares.rst


Power and IR drop
-----------------

- The grid has met4 straps (1.6 um every 55.2 um, vertical) and met5 straps (3.2 um every 68 um, horizontal) over
  the met1 rails. The met5 straps are the block's power pins: VDD and VSS alternate, each spanning the core from
  the west edge to the east edge. The top joins them at their ends on both edges, where the block's IR analysis
  feeds them. The SRAMs' met4 rings (``vccd1``, ``vssd1``) are joined to the met5 straps that cross them.
- The static drop limit is 3% per rail, counting 5 mW for each of the nine SRAMs. In a hierarchy the drops of the
  levels add, so the limit is shared out. We give the block 1.5% and leave 1.5% to the top, from its supply to the
  ends of the block's met5 straps. The block drops 0.31% on VDD and 0.30% on VSS (5.6 mV worst) at 88.7 mW.
- Power on the sustained workload's activity at tt is 88.7 mW (136.7 mW in release 1.0), 47.2 mW of it in the
  SRAMs, of which 45 mW is the specification's 5 mW a macro. Each SRAM is clocked only in a cycle that reads or
  writes it, and 53.5% of the ``core_clk`` registers sit behind clock gates, so the block's current follows its
  traffic more than in release 1.0.


SRAM macros
-----------

The six ``sky130_sram_2kbyte_1rw1r_32x512_8`` and three ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros are timed
with their typical view and a 10% derate at every corner. The figures under *Known risks* that rest on them are
estimates, and the Liberty views we hand off carry the same estimate on any arc through them. No functional path
runs between a block pin and an SRAM.
