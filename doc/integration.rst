Ethernet switch block: integration notes
========================================

``esw`` is the zonal gateway's eight-port Ethernet switch with TC10 sleep and wake control: seven RMII MACs, a
32-bit host port, an AXI4-Lite slave and the PHY sideband, in sky130, one flat level with nine SRAM macros. It is
an 83.3 MHz part that is also sold at 75 MHz. One layout, built and repaired at 83.3 MHz (``core_clk`` at
12.000 ns), is signed off at both speed grades, and the hand-off set carries the functional constraints of each.
Release 2.1 keeps release 2.0's layout byte for byte and adds the clock unit's duty cycle to the constraints.
These notes are for the top-level owner. The ports and registers are specified in the interface notes (*Ethernet
switch block: interface*), and the plan with its floorplan, clocking and grades in the specification (*The 83.3 MHz
speed grade*).

The figures are those of the sign-off trial trial15 (layout r2, built by the flow of commit f2a5878, which later
commits leave unchanged), and the release run repeats that layout. They come from its final database and our
reports on it (``make clock-report``, ``hold-report``, ``risk-report``, ``port-report``, ``pin-table``,
``spare-table``, ``scan-sim``, ``power-report`` and ``handoff``), each corner timed in its own session on its own
extraction, and from the trial's sign-off reports at both grades. The generated tables name the commit at which
they were written, not f2a5878. Figures that rest on the SRAMs' typical-only views are marked as estimates. Setup
figures inside the block are given at 83.3 MHz, the tighter grade.


Hand-off views
--------------

``make handoff`` builds the whole set from a clean checkout into ``build/esw/handoff_set/``, runs the integration
check on it at both grades and writes ``MANIFEST.txt``, which gives each file's content, corner or mode, the stage
and log that made it, its size and checksum, and the commit. The manifest names a commit only if the work tree
matches it, apart from the run table and records under ``runs/``. Otherwise the step fails and lists every file
that differs or is not tracked. It fails as well when an integration summary names another commit, or a model names
another grade than the flow's.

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
   * - ``esw_func_75.sdc``, ``esw_func_83.sdc``
     - the functional constraints of the 75 MHz and the 83.3 MHz grade, written resolved
     - each file holds its grade's periods, setup uncertainties and bounds, so the top reads the one of its grade and
       sets no ``SPEED_GRADE``; port budgets name register clock pins inside the block, so they apply when the top
       times the block flat
   * - ``esw_shift.sdc``
     - the scan shift constraints, written resolved
     - the same at both grades
   * - ``esw.lef``
     - abstract: outline, pins, every layer the block uses blocked over the die, power pins
     - serves every corner
   * - ``esw_CORNER_late.lib``, ``esw_CORNER_early.lib``
     - late and early timing models of the functional mode at ``slow`` (ss, 1.60 V, 100 C), ``typical`` (tt,
       1.80 V, 25 C) and ``fast`` (ff, 1.95 V, -40 C)
     - each written in a session of its own that loads its corner's cells alone; they serve both grades
   * - ``esw_slow.spef``, ``esw_typical.spef``, ``esw_fast.spef``
     - parasitics with maximum, nominal and minimum RC
     - for flat timing of the netlist
   * - ``esw_hold_buffers.txt``, ``.csv``
     - every hold buffer classed by the hold path it repairs
     - see *Hold buffers*
   * - ``esw_pins.rst``, ``esw_port_margins.rst``
     - the two tables under *Pins* and *Port margins*
     - port margins at both grades
   * - ``integration_check_75.txt``, ``integration_check_83.txt``
     - the check described below at each grade, headed by the grade, build, views and commit it ran on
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
  hold check, gets no more hold slack than on the extracted wire (``s_axi_wdata[27]`` at ss: 0.133 of 0.151 pF,
  which would otherwise have given it 0.040 ns more).
- The clock-tree arcs give the nominal insertion, for balancing.
- There is no clock uncertainty and no driving cell.

One set of models serves both grades. They are written in sessions that read the 83.3 MHz constraints, and the
first line of each library names that grade. The model writer times each check and each clock-to-output arc from
the clock edge and takes in no period and no bound of the constraints, so the grade does not enter the arcs. We
checked this by writing the slow corner's libraries under the 75 MHz constraints as well: the nominal, late and early
libraries came out the same byte for byte.

The top reads the late library with ``read_liberty -max`` and the early one with ``-min``, and times them with
propagated clocks, since with ideal clocks the timer takes the models' clock-tree paths off their arcs and the
block's insertion is lost. It adds no derate to the models' arcs. Its own OCV goes on its own cells, wires and
clock latency, its clock uncertainty on every check, and its registers are balanced to the block's mean insertion
of each domain at each corner (*Clocks*). The early capacitances hold for drivers no stronger than ``buf_4``. A
stronger driver on a long input is timed flat.

The models need care in three more points:

- They cover the functional mode. Scan shift is timed flat from the netlist, SPEF and ``esw_shift.sdc``.
- The model writer leaves out exceptions with ``-to`` or ``-through``. The sideband, wake and ``scan_out`` outputs
  appear as ordinary clock-to-output arcs of their registers, which is tighter than their 10 ns bounds and the
  ``scan_out`` bound of one ``core_clk`` period.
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
wrapper's registers. The wrapper's clocks and the uncertainty on every check come from the functional constraints
of one grade. Each corner's wrapper is timed twice:

- on the late and early models
- flat, with the wrapper's registers put into the block's netlist on its port nets, the corner's SPEF, the
  derates of the grade's constraints and the functional mode's constants, as the block's own sign-off times the
  layout

We put the registers into the block's module, rather than time it as an instance, because read through a
hierarchy the port nets lose the wire between the top's register and the block's first cell. The check fails on
any violation in either run, and wherever the models' setup or hold slack at a boundary pin exceeds the flat slack
by more than 20 ps (``INTEGRATION_TOLERANCE``). One line a corner gives the worst slack of both runs and the
largest pessimism and optimism of the models.

``make integration-check`` runs the check once for each grade (``integration-check-75`` and
``integration-check-83``), each in a folder of its own, and the summary of each names its grade and the clock
periods it read. Three targets show the check failing as designed. They run at 83.3 MHz (``BAD_GRADE``), and each
passes only if the check fails:

- ``make integration-check-bad`` renames one pin in a copy of the fast late model.
- ``make integration-check-nolatency`` clocks the wrapper without the block's insertion, and must fail on hold.
- ``make integration-check-nominal`` takes the models written without derate, as release 1.1 handed them off,
  for both libraries, and must find them optimistic.

.. list-table:: Integration check by ``make handoff`` (ns)
   :header-rows: 1

   * - grade
     - corner
     - setup, models / flat
     - hold, models / flat
     - largest pessimism
     - largest optimism
   * - 83.3 MHz
     - ss
     - 2.402 / 2.400
     - 0.701 / 0.699
     - 0.120 (``s_axi_wdata[27]`` hold)
     - 0.004
   * - 83.3 MHz
     - tt
     - 3.082 / 3.082
     - 0.317 / 0.317
     - 0.080 (``s_axi_wdata[27]`` hold)
     - 0.001
   * - 83.3 MHz
     - ff
     - 3.337 / 3.338
     - 0.156 / 0.156
     - 0.044 (``s_axi_wdata[27]`` hold)
     - 0.001
   * - 75 MHz
     - ss
     - 7.604 / 7.602
     - 0.701 / 0.699
     - 0.120 (``s_axi_wdata[27]`` hold)
     - 0.004
   * - 75 MHz
     - tt
     - 10.288 / 10.288
     - 0.317 / 0.317
     - 0.080 (``s_axi_wdata[27]`` hold)
     - 0.001
   * - 75 MHz
     - ff
     - 11.307 / 11.308
     - 0.156 / 0.156
     - 0.044 (``s_axi_wdata[27]`` hold)
     - 0.001

The models agree with flat timing within 14 ps at every check but eight at ss, three at tt and two at ff, on the
AXI write data inputs with long wires, on ``host_rx_data[7]`` and on ``scan_in[8]`` and ``scan_in[12]``, where they
are pessimistic. The most is at ``s_axi_wdata[27]`` (0.151 pF): 0.12 ns of hold and 0.08 ns of setup at ss. There
the early capacitance is set for a ``buf_4``, which is stronger than the wrapper's register, and the late one is
lumped. The grade moves the setup slack of both runs alike and leaves hold as it is.

.. list-table:: The failing runs at 83.3 MHz (ns)
   :header-rows: 1

   * - corner
     - worst hold without the insertion
     - models without derate, largest optimism
   * - ss
     - -3.013
     - 0.423 (``scan_out[13]`` setup)
   * - tt
     - -1.768
     - 0.224 (``scan_out[13]`` setup)
   * - ff
     - -1.228
     - 0.146 (``scan_out[13]`` setup)

The models without derate, written from the same database, read up to 0.39 ns more setup slack
(``host_rx_valid``) and 0.36 ns more hold slack (``s_axi_araddr[4]``) at the inputs at ss than flat timing, and
0.42 ns more of each at the outputs (``scan_out[13]`` setup, ``rmii_tx_en[4]`` hold).


Pins
----

The pins lie on the west, south and east edges and the southwest corner. The north edge has none. The RMII pins
of the seven ports are interleaved between 227 and 699 um on the west edge, the sideband at 760 to 1,099 um, and the
host port, AXI4-Lite and ``irq`` in the lowest 612 um of the east edge, south of the buffer array. The clocks and
resets are at the southwest corner. All signal pins are on met3 (west, east and the corner) or met2 (south).

.. include:: generated/esw_pins.rst

Every input is timed as driven by ``sky130_fd_sc_hd__buf_4`` (clocks by ``sky130_fd_sc_hd__clkbuf_8``) and every
output as driving 20 fF. The top should keep its drivers and loads within these.


Clocks
------

- All five clocks enter at the southwest corner, beside the clock unit.
- ``core_clk`` runs at 83.3 MHz (12.000 ns) or 75 MHz (13.333 ns) by grade, and ``axi_clk`` at half of it. They
  must reach the block's pins with their rising edges aligned, because paths between them are timed as
  single-cycle paths. Any misalignment at the pins adds to the block's own insertion difference.
- The clock unit must deliver ``core_clk`` to the block's pin with a duty cycle of 45% to 55% at both grades. The
  half-cycle read of the SRAM macros uses its low phase, and the constraints time every path between its opposite
  edges with 5% of the period added to the uncertainty (0.60 ns at 83.3 MHz, 0.67 ns at 75 MHz). The falling edge
  of ``axi_clk`` times nothing.
- ``rmii_ref`` is the board oscillator shared with the PHYs. RMII is timed against the clock at the block's pin,
  so the top must bring ``rmii_ref`` to the pin with the edge that the PHYs see. Its duty cycle may use the whole
  35% to 65% of the RMII reference, since only the scan chains' lockup latches open on its falling edge.
- ``aon_clk`` must run whenever the block is powered. The 8 ms acknowledge and 16 ms request windows are exact
  counts of it (8,000 and 16,000 cycles), so they are the same at both grades, and it must be within 1% of 1 MHz
  for the TC10 timers. The wake filter thresholds hold for 0.68 to 2.3 MHz.
- Aging counts ``core_clk`` cycles, so its times scale with the grade. A full sweep of the address table takes
  ``aging_period`` x 65,536 cycles, 873.8 us at 75 MHz and 786.4 us at 83.3 MHz for an ``aging_period`` of 1. The
  interface notes (*Forwarding*) give the removal times at both grades.
- ``axi_clk`` may be stopped while ``aon_clk`` runs. Sleep and wake events then wait in the block.
- ``scan_clk`` reaches all four trees through the clock muxes when ``test_mode`` is high.

The top's clock unit has to balance its own tree against these insertions, which are the same at both grades. The
host and AXI budgets count from the mean arrival at the block's registers, so the top sees the block's ports at the
mean below.

.. list-table:: Clock insertion at the register and SRAM clock pins (ns, least / mean / most, extracted, no derate)
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``
     - 4.29 / 4.58 / 4.76
     - 2.35 / 2.49 / 2.59
     - 1.55 / 1.65 / 1.71
   * - ``axi_clk``
     - 4.46 / 4.49 / 4.53
     - 2.44 / 2.46 / 2.47
     - 1.61 / 1.62 / 1.63
   * - ``rmii_ref``
     - 3.33 / 3.57 / 3.79
     - 1.79 / 1.93 / 2.03
     - 1.17 / 1.27 / 1.32
   * - ``aon_clk``
     - 2.29 / 2.30 / 2.32
     - 1.26 / 1.26 / 1.27
     - 0.84 / 0.85 / 0.85

``core_clk`` and ``axi_clk`` means differ by 0.09 ns at ss, 0.04 ns at tt and 0.02 ns at ff, against the 0.3 ns
allowed. Skew is 0.47 ns at most (``core_clk`` at ss), and 0.24 ns and 0.16 ns at tt and ff, all within the
specification's 0.6 ns. The 3.5 ns insertion limit is met at every corner by ``aon_clk`` and at tt and ff by all
four. At ss ``core_clk`` (4.76 ns), ``axi_clk`` (4.53 ns) and ``rmii_ref`` (3.79 ns) miss it, and
``make clock-report`` fails on these three. They are listed misses of the release, with their figures and causes in
the pending list. ``rmii_ref`` is new on the list: it is 0.33 ns later than release 1.2's 3.46 ns. The
specification's clocking section gives the stage-by-stage budget and the trees that were tried.

The distortion of ``core_clk`` that the block tolerates is the setup slack at ss of its worst path between opposite
edges, timed at a 50% duty cycle. On release 2.0's layout (``make duty-paths``) that path is the half-cycle read of
buffer bank 2 (``dout1[18]`` of the low macro into its read register) at both grades:

.. list-table:: Duty-cycle distortion of ``core_clk`` at the block's pin
   :header-rows: 1

   * - grade
     - required of the clock unit
     - tolerated at ss
   * - 83.3 MHz (12.000 ns)
     - 45% to 55% (0.60 ns)
     - 2.53 ns, about 29% to 71%
   * - 75 MHz (13.333 ns)
     - 45% to 55% (0.67 ns)
     - 3.15 ns, about 26% to 74%

Hold does not narrow this, because an opposite-edge hold check spans half a period. Before the distortion it keeps
6.30 ns at ss and 6.05 ns at ff at 83.3 MHz, and 6.97 and 6.72 ns at 75 MHz.

In ``shift`` the four trees run from ``scan_clk``. Its mean insertion into each domain at ss is 4.75 ns
(``core_clk``), 4.66 (``axi_clk``), 4.59 (``rmii_ref``) and 4.48 (``aon_clk``), within 0.27 ns of each other, and
1.60 to 1.70 ns at ff. ``rmii_ref`` and ``aon_clk`` reach that by buffers on their own ``scan_clk`` branch in front
of their clock muxes, which act in shift only. The tester's budgets count from the mean arrival of ``scan_clk``.


Budgets and port margins
------------------------

The port budgets are the same in ns at both grades. Only the bounds on the static scan ports follow the
``core_clk`` period.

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
   * - ``scan_in``, ``scan_out``
     - func
     - none: static in this mode
     - bound of one ``core_clk`` period (13.333 or 12.000 ns), no hold
   * - every signal pin
     - shift
     - ``scan_clk``, mean arrival at the registers
     - 12.0 / 0 each way

The margins that the block leaves at its ports, worst over each group, are below, with the functional mode at each
grade. Hold is the same at both grades, and the grade moves setup only on the host, AXI, ``irq`` and scan ports. In
``func`` the tightest holds are RMII transmit at ff (0.087 ns), RMII receive at ss (0.092 ns) and the AXI inputs
at ff (0.104 ns). At 83.3 MHz the tightest setup is at the host inputs at ss (0.992 ns). At 75 MHz the host inputs
keep 2.285 ns, and RMII transmit at ss is the tightest with 2.251 ns, the same at either grade. In ``shift`` the AXI
inputs keep 0.115 ns of hold at ff and the RMII receive and PHY sideband inputs 0.150 ns, the repair's margin less
what extraction added.

.. include:: generated/esw_port_margins.rst


Resets
------

- The four resets are active low and may be asserted and released at any time, each alone. Inside the block each
  is synchronized by two flops in its own domain clock, for assertion and for release. A domain enters reset on the
  second rising edge of its clock after the pin falls and leaves it on the second after the pin rises.
- A reset takes effect only while its clock runs, and must stay low for at least 3 cycles of its clock (core
  40 ns at 75 MHz and 36 ns at 83.3 MHz, axi 80 and 72 ns, rmii 60 ns, aon 3 us).
- At power-up, hold every reset low until its clock has run at least 3 cycles. Any order of release is allowed.
  The usual one is ``aon_rst_n`` first, since the sleep and wake unit keeps running, then ``rmii_rst_n`` and
  ``core_rst_n``, then ``axi_rst_n`` once the processor's interconnect runs.
- The RMII receive pins are sampled during an rmii reset too. A frame already on the line when the domain leaves
  reset is ignored, and one that starts in the first cycle after is received.
- With ``test_mode`` high the synchronizers are bypassed and the reset pins act directly on the registers.
- What each interface does during and after each reset is listed in the interface notes (*Clocks and resets*). In
  short, a core reset empties the switch, an axi reset restores the default configuration but keeps the wake maps,
  an rmii reset silences the MACs, and an aon reset ends every sleep request and wake pulse.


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

The chains are stitched by location: 15,343 flops in 16 chains of 958 and 959, with 17 ``dlxtn`` lockup latches
where a chain changes domain. Fourteen chains have one at their step from ``rmii_ref`` to ``core_clk``, and of these
one steps on to ``axi_clk`` and one to ``aon_clk``. One more chain steps from ``core_clk`` to ``axi_clk``, and one
stays in a single domain. The spare flip-flops are on no chain. The SRAM arrays are not in the chains and are not
tested by scan. The shift simulation of the final netlist (``make scan-sim SCAN_STAGE=final``) shifts 2,925 cycles
through all 16 chains with no wrong bit. Only shift is signed off. The capture cycle with ``scan_en`` low is not a
mode of the constraints.


Hold buffers
------------

Every hold buffer is classed by the hold path with the least slack through it, over both modes and the three
corners, each timed on its own extraction. Scan comes first, then I/O, macro, cross-domain and within-domain. Hold
does not depend on the grade, so the one repair serves both.

.. list-table:: Hold buffers, final layout (share of 725,508 um2 of standard-cell area without spares; limit 8%)
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share
     - needed in func / shift
   * - scan
     - 52
     - 239
     - 0.033%
     - 50 / 2 (all at ff)
   * - I/O
     - 86
     - 725
     - 0.10%
     - 62 / 24 (one in func at ss, the rest at ff)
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
     - 702
     - 5,041
     - 0.70%
     - 29 / 673 (all at ff)
   * - total
     - 840
     - 6,005
     - 0.83%
     - 141 / 699

Every buffer's least slack lies at ff but one, an I/O buffer whose path is tightest in ``func`` at ss. Most
within-domain buffers sit on paths that are timed only in ``shift``, where all four domains run from one
``scan_clk``; they also keep the capture cycle safe. The scan class counts functional-mode paths into the flops'
SCD pins too, because the scan flops check hold on SCD whatever SCE holds.


Known risks, measured
---------------------

These figures come from ``make risk-report`` at 83.3 MHz, with the constraints' derates (cells and nets 0.95 and
1.05, SRAM macros 0.90 and 1.10).

RMII receive and transmit
~~~~~~~~~~~~~~~~~~~~~~~~~

The 28 receive pins (``rmii_rxd``, ``rmii_crs_dv``, ``rmii_rx_er``) are timed against ``rmii_ref`` at the pin, so
the tree's insertion comes straight off their 3 ns minimum input delay, and func at ss is their worst corner. The
tree reaches the pin registers at 3.53 to 3.74 ns at ss (derated, late). Between the pins and their registers lie
28 ``buf_2``, one ``buf_4``, one ``clkbuf_1`` and 23 ``dlygate4sd1_1``, at most one delay cell to a pin. The worst
pin's slack less the delay of its cells is -0.25 ns at ss, so the delay cells are needed, and the worst slack left
is 0.09 ns.

.. list-table:: RMII receive pins, func (ns)
   :header-rows: 1

   * - corner
     - ``rmii_ref`` at the pin registers
     - delay cells per pin
     - worst hold slack
     - worst setup slack
   * - ss
     - 3.53 to 3.74
     - 0 to 1
     - 0.09
     - 12.18
   * - tt
     - 1.90 to 2.02
     - 0 to 1
     - 1.38
     - 11.46
   * - ff
     - 1.25 to 1.33
     - 0 to 1
     - 1.91
     - 11.12

In ``shift`` the receive pins are timed against ``scan_clk`` and keep 0.561, 0.231 and 0.150 ns of hold at ss, tt
and ff.

The transmit pins carry delay cells after their registers for the PHY's 2.5 ns hold, and the whole ``rmii_ref`` tree
counts against the PHY's 8 ns setup. Setup at ss keeps 2.251 ns, and hold keeps 5.029, 1.471 and 0.087 ns at ss, tt
and ff. Neither depends on the grade.

Scan across four domains
~~~~~~~~~~~~~~~~~~~~~~~~

In shift a lockup latch holds each bit for half a ``scan_clk`` period, so the next domain sees at least 19.96 ns
of hold slack. The tightest check is the last flop of a domain into its own latch, 0.27 ns at ff. The domain means
of ``scan_clk`` lie within 0.27 ns of each other at ss, 0.16 ns at tt and 0.10 ns at ff.

.. list-table:: Domain steps in the chains (ns)
   :header-rows: 1

   * - step
     - latches
     - hold into the latch, ss / tt / ff
     - hold from the latch to the next domain, ss / tt / ff
     - tree difference at ss
   * - ``rmii_ref`` to ``core_clk``
     - 14
     - 0.92 / 0.44 / 0.27
     - 20.14 / 19.97 / 19.96
     - -0.07 to +0.36
   * - ``core_clk`` to ``axi_clk``
     - 2
     - 1.50 / 0.73 / 0.43
     - 20.20 / 20.03 / 20.01
     - -0.06 to +0.14
   * - ``core_clk`` to ``aon_clk``
     - 1
     - 1.80 / 0.89 / 0.54
     - 21.26 / 20.61 / 20.37
     - -0.21

From ``scan_clk`` the trees take 10 to 14 stages into ``core_clk``, 16 into ``axi_clk``, 13 to 16 into
``rmii_ref`` and 18 into ``aon_clk``. The ``axi_clk`` count holds the balance buffers that keep it with
``core_clk`` in function; those of ``rmii_ref`` and ``aon_clk`` sit on their ``scan_clk`` branches and make up for
their shorter trees in shift only.

Typical-only SRAM views (estimates)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have a typical view only (1.8 V, 25 C), read at every corner. The derate scales their clock-to-output
arc, not their setup and hold checks, so the margin into a macro is the slack on the typical check.

.. list-table:: Macro checks at 83.3 MHz (ns, estimates)
   :header-rows: 1

   * - check
     - worst pin
     - slack
     - what the margin covers
   * - hold at ff, into a macro
     - link memory ``addr1[0]``
     - 0.331
     - a real hold time up to 0.275 ns (typical -0.056)
   * - hold at ff, from a macro
     - address table ``dout1[0]``
     - 6.300
     - any clock-to-output delay
   * - setup at ss, into a macro
     - buffer bank 2 ``addr1[2]``
     - 0.971
     - a real setup time up to 1.074 ns (typical 0.103)
   * - setup at ss, from a macro
     - buffer bank 2 ``dout1[18]``
     - 2.528
     - a clock-to-output up to 2.966 ns, 7.5 times typical

The top should keep the macro derate, treat these figures as estimates, and not count on the 0.28 ns of hold or
0.97 ns of setup at the macro pins until ss and ff views of the macros exist.

Arbitration, steering and read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write port is arbitrated, bank-selected and steered in one cycle. Repair put no hold buffer on any path into
the six bank macros or from their read data, so hold delay costs these paths no setup margin.

.. list-table:: Buffer paths at 83.3 MHz (ns, estimates, since every path starts or ends at a macro pin)
   :header-rows: 1

   * - group
     - pins
     - worst setup at ss
     - worst hold at ff
     - hold buffers
   * - write (``csb0``, ``addr0``, ``din0``)
     - 252
     - 1.142
     - 0.401
     - 0
   * - read address (``csb1``, ``addr1``)
     - 60
     - 0.971
     - 0.527
     - 0
   * - read data (``dout1`` to the read registers)
     - 192
     - 2.528
     - 6.376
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

Release 2.0 carries ``IRQ_TEST`` in its RTL, so every group of its layout is whole and free. ``make spare-table``
writes the table only when every group is whole, fixed and tied off.

.. include:: generated/esw_spares.rst


Power and IR drop
-----------------

- The grid has met4 straps (1.6 um every 55.2 um, vertical) and met5 straps (3.2 um every 68 um, horizontal) over
  the met1 rails. The met5 straps are the block's power pins: VDD and VSS alternate, each spanning the core from
  the west edge to the east edge. The top joins them at their ends on both edges, where the block's IR analysis
  feeds them. The SRAMs' met4 rings (``vccd1``, ``vssd1``) are joined to the met5 straps that cross them.
- The static drop limit is 3% per rail, counting 5 mW for each of the nine SRAMs. In a hierarchy the drops of the
  levels add, so the limit is shared out. We give the block 1.5% and leave 1.5% to the top, from its supply to the
  ends of the block's met5 straps.
- Each SRAM is clocked only in a cycle that reads or writes it, and most ``core_clk`` registers sit behind clock
  gates, so the block's current follows its traffic.

The figures below are those of the sign-off trial's power and IR-drop checks at both grades, on the sustained
workload's activity at tt, with ``make power-report`` putting the instances in classes and domains. They are
estimates. The SRAMs have typical views only, and their share holds the specification's 5 mW for each macro beside
what their Liberty states (2.2 mW over the nine). The activity comes from a run without cell delays, so glitch power
is left out. At 83.3 MHz the block takes 92.34 mW against the grade's goal of at most 92.4 mW. At 75 MHz it takes
89.17 mW, 34.8% below release 1.0's 136.7 mW, where the specification asks for at least 10%. The spare and physical
cells draw nothing, and the classes add up to the totals to within the rounding.

.. list-table:: Power by class on the workload at tt (mW, estimates)
   :header-rows: 1

   * - class
     - 75 MHz (13.333 ns)
     - 83.3 MHz (12.000 ns)
   * - clock trees, clock gates and clock muxes
     - 14.85
     - 16.05
   * - register clock pins
     - 22.85
     - 24.65
   * - register data
     - 1.17
     - 1.20
   * - SRAM
     - 47.20
     - 47.22
   * - combinational logic
     - 2.93
     - 3.05
   * - hold buffers and delay cells
     - 0.04
     - 0.04
   * - leakage
     - 0.14
     - 0.14
   * - total
     - 89.17
     - 92.34

.. list-table:: Clock and register power by domain on the workload at tt (mW, estimates)
   :header-rows: 1

   * - domain
     - registers
     - behind a clock gate
     - tree and gates, 75 / 83.3 MHz
     - registers, 75 / 83.3 MHz
   * - ``core_clk``
     - 9,465
     - 5,065
     - 10.28 / 11.41
     - 15.88 / 17.63
   * - ``axi_clk``
     - 413
     - 0
     - 0.58 / 0.64
     - 0.73 / 0.81
   * - ``rmii_ref``
     - 4,923
     - 2,021
     - 3.97 / 3.97
     - 7.38 / 7.38
   * - ``aon_clk``
     - 559
     - 0
     - 0.01 / 0.01
     - 0.03 / 0.03

The register figures hold clock-pin and data power. The ``scan_clk`` muxes and balance buffers take 0.02 mW in
function. The grade moves the ``core_clk`` and ``axi_clk`` shares and the logic, and the SRAM share hardly at all
(47.20 and 47.22 mW), since most of it is the specification's fixed 5 mW a macro.

The static drop, with ideal supplies at the ends of the met5 straps, is within the block's 1.5% on both rails:

.. list-table:: Static IR drop on the workload at tt (estimates)
   :header-rows: 1

   * - rail
     - 75 MHz
     - 83.3 MHz
   * - VDD
     - 0.311% (5.60 mV, at a buffer bank 1 macro)
     - 0.324% (5.84 mV, at a clock tree buffer at 1,573, 1,374 um)
   * - VSS
     - 0.295% (5.32 mV, at a buffer bank 0 macro)
     - 0.303% (5.46 mV, at a buffer bank 0 macro)


SRAM macros
-----------

The six ``sky130_sram_2kbyte_1rw1r_32x512_8`` and three ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros are timed
with their typical view and a 10% derate at every corner. The figures under *Known risks* that rest on them are
estimates, and the Liberty views we hand off carry the same estimate on any arc through them. No functional path
runs between a block pin and an SRAM.


Compact outline (release 3.0)
-----------------------------

Release 3.0 adds a second outline of the same block. The compact outline has the same RTL, grades, clocks, modes,
ports, pin sides and clock entry as release 2.1, on a floorplan of its own (specification, *Floorplan of the compact
outline*). ``make OUTLINE=compact`` builds it into ``build/esw_c/``, and every target of these notes takes the same
variable. The sections above hold for it as written, except for the figures listed in this section.

The figures come from the compact build's final layout. The clock figures are those of the sign-off trial
signoff11 (``make OUTLINE=compact clock-report``) on the trees decided in run compact2. The pin, port-margin and
spare tables were written by
``make OUTLINE=compact doc-tables`` at commit df979a0. The integration check figures come from
``make OUTLINE=compact handoff``, and the other layout figures from ``risk-report``, ``hold-report``,
``duty-paths`` and ``power-report`` on the same build.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * -
     - release 2.1's outline
     - compact outline
   * - die (um)
     - 3,189.18 x 2,135.20 (6,809,537 um2)
     - 2,764.60 x 1,841.44 (5,090,845 um2)
   * - aspect
     - 1.5:1
     - 1.5:1
   * - utilization at the floorplan
     - 43.8%
     - 58.7%
   * - pin sides
     - west, south, east and the southwest corner, none on the north edge
     - the same
   * - clock entry
     - southwest corner, beside the clock unit
     - the same, 94 to 100 um up the west edge
   * - signal pin layers
     - met3 on the west and east edges and the corner, met2 on the south edge
     - the same

Pin positions
~~~~~~~~~~~~~

Each group keeps its edge but lies nearer the southwest corner. On the west edge the RMII pins of the seven ports
are interleaved between 227 and 520 um, and the PHY sideband lies at 600 to 797 um. The host port, AXI4-Lite and
``irq`` occupy the lowest 510 um of the east edge (20 to 510 um), 118 of them south of the buffer and 69 beside its
east channel. The south edge holds the wake and scan pins at 20 to 640 um. The drivers and loads that the
constraints assume are those of release 2.1.

.. include:: generated/esw_c_pins.rst

Hand-off set
~~~~~~~~~~~~

``make OUTLINE=compact handoff`` builds the set into ``build/esw_c/handoff_set/``. It holds the files of the table
under *Hand-off views* with the same names, so the two outlines' sets are told apart by their folder, by
``MANIFEST.txt``, which names the outline, and by the integration summaries, whose first line names the outline
and the build. The top must take every view of one set from one folder. The release run writes the manifest.

The early models give less input capacitance to long inputs in the same way. The largest cut is at
``host_rx_keep[1]`` (0.138 of 0.175 pF at ss), where the lumped load would otherwise have given up to 0.082 ns more
hold slack.

The integration check ran at ss, tt and ff at both grades and passed, and it rejected all three broken inputs
(``integration-check-bad``, ``-nolatency`` and ``-nominal``).

.. list-table:: Integration check of the compact outline, ``make OUTLINE=compact handoff`` (ns)
   :header-rows: 1

   * - grade
     - corner
     - setup, models / flat
     - hold, models / flat
     - largest pessimism
     - largest optimism
   * - 83.3 MHz
     - ss
     - 2.444 / 2.451
     - 0.630 / 0.630
     - 0.237 (``host_rx_keep[1]`` hold)
     - 0.004
   * - 83.3 MHz
     - tt
     - 3.099 / 3.103
     - 0.270 / 0.271
     - 0.127 (``host_rx_keep[1]`` hold)
     - 0.004
   * - 83.3 MHz
     - ff
     - 3.357 / 3.359
     - 0.127 / 0.127
     - 0.078 (``host_rx_keep[1]`` hold)
     - 0.003
   * - 75 MHz
     - ss
     - 7.654 / 7.653
     - 0.630 / 0.630
     - 0.237 (``host_rx_keep[1]`` hold)
     - 0.004
   * - 75 MHz
     - tt
     - 10.243 / 10.243
     - 0.270 / 0.271
     - 0.127 (``host_rx_keep[1]`` hold)
     - 0.004
   * - 75 MHz
     - ff
     - 11.229 / 11.230
     - 0.127 / 0.127
     - 0.078 (``host_rx_keep[1]`` hold)
     - 0.003

At 83.3 MHz the models are pessimistic by more than 14 ps at 51 checks at ss, 32 at tt and 18 at ff. Nearly all of
them are on the host receive inputs (``host_rx_data``, ``host_rx_keep``), and the rest on AXI write data. The
largest setup pessimism is 0.187 ns at ``host_rx_data[18]`` at ss.

The check clocks its wrapper registers at the mean insertion below, which the hand-off session writes beside the
models. That session times the trees under the model constraints, which leave out the driving cells, and its means
lie 0.06 ns (ss), 0.03 ns (tt) and 0.02 ns (ff) below those of the clock report under *Clock insertion* below.

.. list-table:: Wrapper registers at the mean insertion, integration check (ns)
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``
     - 4.336
     - 2.358
     - 1.550
   * - ``axi_clk``
     - 4.198
     - 2.298
     - 1.517
   * - ``rmii_ref``
     - 3.038
     - 1.657
     - 1.101
   * - ``aon_clk``
     - 2.077
     - 1.143
     - 0.768

.. list-table:: The failing runs at 83.3 MHz, compact outline (ns)
   :header-rows: 1

   * - corner
     - worst hold without the insertion
     - models without derate, largest optimism
   * - ss
     - -2.767
     - 0.432 (``rmii_tx_en[6]`` setup)
   * - tt
     - -1.627
     - 0.220 (``rmii_tx_en[6]`` hold)
   * - ff
     - -1.130
     - 0.149 (``rmii_txd[7]`` setup)

Clock insertion
~~~~~~~~~~~~~~~

The clock unit's requirements are those of release 2.1. The top balances its own tree to the insertions below,
which are the same at both grades.

.. list-table:: Clock insertion of the compact outline at the register and SRAM clock pins (ns, least / mean / most, extracted, no derate)
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``
     - 4.17 / 4.40 / 4.74
     - 2.26 / 2.39 / 2.56
     - 1.48 / 1.57 / 1.66
   * - ``axi_clk``
     - 4.22 / 4.26 / 4.28
     - 2.31 / 2.33 / 2.35
     - 1.52 / 1.54 / 1.55
   * - ``rmii_ref``
     - 2.90 / 3.10 / 3.22
     - 1.57 / 1.69 / 1.74
     - 1.04 / 1.12 / 1.16
   * - ``aon_clk``
     - 2.11 / 2.14 / 2.15
     - 1.16 / 1.18 / 1.19
     - 0.78 / 0.79 / 0.80

``rmii_ref`` and ``aon_clk`` meet the 3.5 ns limit at ss. ``core_clk`` (4.74 ns) and ``axi_clk`` (4.28 ns) miss it,
no later than release 2.1, and are listed in the pending list. The worst path between opposite edges of
``core_clk`` is again the half-cycle read of buffer bank 2 (``dout1[7]`` of the low macro), and its slack sets the
distortion that the block tolerates. Both grades keep ample room over the clock unit's 45% to 55%.

Port margins
~~~~~~~~~~~~

The budgets are those of release 2.1. The margins of the compact layout are below.

.. include:: generated/esw_c_port_margins.rst

Hold buffer classes
~~~~~~~~~~~~~~~~~~~

.. list-table:: Hold buffers of the compact outline (share of 723,242 um2 of standard-cell area without spares; limit 8%)
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share
     - needed in func / shift
   * - scan
     - 205
     - 1,091
     - 0.151%
     - 198 / 7
   * - I/O
     - 126
     - 1,165
     - 0.161%
     - 78 / 48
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
     - 370
     - 3,167
     - 0.438%
     - 86 / 284
   * - total
     - 701
     - 5,423
     - 0.750%
     - 362 / 339

Every buffer's least slack lies at ff. The I/O class grows from release 2.1's 0.100% because the transmit pins'
output hold at ff needs more delay with the earlier ``rmii_ref`` tree and the sideband outputs, now beside their
pins, need some in shift. The receive pins carry 26 delay cells on 28 pins. Their hold at the register binds in
shift at ff, so the earlier tree helps them only in ``func``.

Spare groups
~~~~~~~~~~~~

The compact layout holds 93 spare groups against release 2.1's 129, one to each tile of a 13 x 9 grid that no macro
covers, with the same cells, ties and names. They take 8,029 um2, and no logic cell lies more than 123 um in x or y
from a group's centre.

.. include:: generated/esw_c_spares.rst

Power
~~~~~

.. list-table:: Power by class at 83.3 MHz on the workload at tt (mW, estimates, ``make OUTLINE=compact power-report``)
   :header-rows: 1

   * - class
     - release 2.1's outline
     - compact outline
   * - SRAM
     - 47.22
     - 47.22
   * - register clock pins
     - 24.65
     - 24.64
   * - clock trees, clock gates and clock muxes
     - 16.05
     - 15.40
   * - combinational logic
     - 3.05
     - 3.06
   * - register data, hold cells, leakage
     - 1.37
     - 1.32
   * - total
     - 92.34
     - 91.64

At 75 MHz the compact outline takes 88.48 mW. The static drop is 0.28% at 75 MHz and 0.29% at 83.3 MHz on the worse
rail.

Figures that differ from release 2.1's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other figure of these notes that changes with the layout is listed here. The rest hold for both outlines.

.. list-table::
   :header-rows: 1

   * - section
     - statement
     - release 2.1's outline
     - compact outline
   * - *Timing models*
     - early input capacitance of the worst long input at ss
     - ``s_axi_wdata[27]``, 0.133 of 0.151 pF, 0.040 ns
     - ``host_rx_keep[1]``, 0.138 of 0.175 pF, 0.082 ns
   * - *Integration check*
     - checks where the models are pessimistic by more than 14 ps, ss / tt / ff
     - 8 / 3 / 2
     - 51 / 32 / 18
   * - *Timing models*, *Clocks*
     - mean insertion that the top balances its registers to
     - the release 2.1 table under *Clocks*
     - the table under *Clock insertion* above
   * - *Clocks*
     - ``core_clk`` against ``axi_clk`` mean, ss / tt / ff
     - 0.09 / 0.04 / 0.02 ns
     - 0.14 / 0.06 / 0.03 ns
   * - *Clocks*
     - skew at most, ss / tt / ff (``core_clk``)
     - 0.47 / 0.24 / 0.16 ns
     - 0.57 / 0.30 / 0.18 ns
   * - *Clocks*
     - domains that miss 3.5 ns at ss
     - ``core_clk``, ``axi_clk``, ``rmii_ref``
     - ``core_clk``, ``axi_clk``
   * - *Clocks*
     - ``core_clk`` distortion tolerated at ss, 83.3 / 75 MHz
     - 2.53 / 3.15 ns (about 29% to 71% / 26% to 74%)
     - 2.24 / 2.87 ns (about 31% to 69% / 28% to 72%)
   * - *Clocks*
     - ``scan_clk`` mean insertion at ss, ``core_clk`` / ``axi_clk`` / ``rmii_ref`` / ``aon_clk``
     - 4.75 / 4.66 / 4.59 / 4.48 ns, within 0.27 ns; 1.60 to 1.70 ns at ff
     - 4.71 / 4.57 / 4.60 / 4.36 ns, within 0.35 ns; 1.56 to 1.67 ns at ff
   * - *Budgets and port margins*
     - tightest func holds: RMII transmit at ff, RMII receive at ss, AXI inputs at ff
     - 0.087, 0.092, 0.104 ns
     - 0.085, 0.390, 0.110 ns
   * - *Budgets and port margins*
     - tightest setup: host inputs at ss at 83.3 / 75 MHz, RMII transmit at ss
     - 0.992 / 2.285, 2.251 ns
     - 1.074 / 2.367, 1.972 ns
   * - *Budgets and port margins*
     - shift hold at ff: AXI inputs, RMII receive, PHY sideband inputs
     - 0.115, 0.150, 0.150 ns
     - 0.170, 0.068, 0.200 ns
   * - *Scan*
     - lockup latches
     - 17 (14 ``rmii_ref`` to ``core_clk``, 2 ``core_clk`` to ``axi_clk``, 1 ``core_clk`` to ``aon_clk``)
     - 14 (9 ``rmii_ref`` to ``core_clk``, 2 ``core_clk`` to ``axi_clk``, 3 ``core_clk`` to ``aon_clk``)
   * - *Hold buffers*
     - total, share of the standard-cell area
     - 840, 0.83%
     - 701, 0.750%
   * - *RMII receive and transmit*
     - ``rmii_ref`` at the receive pin registers at ss (derated, late)
     - 3.53 to 3.74 ns
     - 3.16 to 3.24 ns
   * - *RMII receive and transmit*
     - cells between receive pins and registers
     - 28 ``buf_2``, one ``buf_4``, one ``clkbuf_1``, 23 ``dlygate4sd1_1``
     - 28 ``buf_2``, 26 ``dlygate4sd1_1``, up to two delay cells a pin
   * - *RMII receive and transmit*
     - worst pin's func hold slack less its delay cells at ss
     - -0.25 ns
     - +0.07 ns
   * - *RMII receive and transmit*
     - receive func hold / setup, ss / tt / ff
     - 0.09 / 1.38 / 1.91, 12.18 / 11.46 / 11.12 ns
     - 0.39 / 1.52 / 1.98, 11.65 / 11.23 / 10.98 ns
   * - *RMII receive and transmit*
     - receive shift hold, ss / tt / ff
     - 0.561 / 0.231 / 0.150 ns
     - 0.441 / 0.183 / 0.068 ns
   * - *RMII receive and transmit*
     - transmit setup at ss, hold ss / tt / ff
     - 2.251, 5.029 / 1.471 / 0.087 ns
     - 1.972, 5.017 / 1.420 / 0.085 ns
   * - *Scan across four domains*
     - tightest hold into a lockup latch at ff
     - 0.27 ns
     - 0.25 ns
   * - *Typical-only SRAM views*
     - hold into a macro at ff (link memory ``addr1``)
     - 0.331 ns, a real hold time up to 0.275 ns
     - 0.254 ns, up to 0.198 ns
   * - *Typical-only SRAM views*
     - setup into a macro at ss
     - 0.971 ns (bank 2 ``addr1[2]``)
     - 1.505 ns (bank 1 ``addr1[0]``)
   * - *Typical-only SRAM views*
     - setup from a macro at ss (bank 2 ``dout1``)
     - 2.528 ns, 7.5 times typical
     - 1.640 ns, 5.2 times typical
   * - *Arbitration, steering and read data*
     - write, read address, read data: setup at ss, hold at ff
     - 1.142, 0.971, 2.528; 0.401, 0.527, 6.376 ns
     - 1.544, 1.505, 1.640; 0.448, 0.486, 5.794 ns
   * - *Spare cells*
     - groups, grid, area, farthest logic cell
     - 129, 15 x 10, 11,137 um2, 128 um
     - 93, 13 x 9, 8,029 um2, 123 um
   * - *Power and IR drop*
     - total at 75 / 83.3 MHz
     - 89.17 / 92.34 mW
     - 88.48 / 91.64 mW
   * - *Power and IR drop*
     - static drop on the worse rail, 75 / 83.3 MHz
     - 0.311% / 0.324%
     - 0.28% / 0.29%
