Ethernet switch block: integration notes
========================================

``esw`` is the zonal gateway's eight-port Ethernet switch with TC10 sleep and wake control: seven RMII MACs, a 32-bit
host port, an AXI4-Lite slave and the PHY sideband, in sky130, one flat level with nine SRAM macros. It is an 83.3 MHz
part that is also sold at 75 MHz. One layout, built and repaired at 83.3 MHz (``core_clk`` at 12.000 ns), is signed
off at both speed grades, and the hand-off set carries the functional constraints of each. Release 4.0 extends the
block's timing to the vehicle's range of -40 C to 100 C. Both outlines were laid out again for it on new masks, with
the router's repair and the ECO round at both slow and both fast corners. Release 4.1 puts the queue manager's
per-queue counts, heads and tails (16 clock gates) and its reference counts (24 gates) behind clock gates to save
power, and both outlines were laid out again with rebuilt clock trees. Their clocks arrive later than release 4.0's in
every domain (*Clocks*), so a top balanced to release 4.0's trees must be balanced again. These notes are for the
top-level owner. The ports and registers are specified in the interface notes (*Ethernet switch block: interface*),
and the plan with its floorplan, clocking, grades and corners in the specification (*The 83.3 MHz speed grade*,
*Temperature range*).

Release 4.2's release run signoff15 (commit dabd110, final DEF ``e057eaf5183e`` for release 2.1's outline and
``f0ea0c3a39af`` for the compact one) gives the clock insertion tables and the paragraphs on them, the generated
pin, port-margin and spare tables, the worst opposite-edge read and the hand-off check's pass at five corners at
both grades (at most 3 ps optimistic). Every other figure below is release 4.1's, from its release run signoff14
(commit 69ab55b, final DEF ``e57ae5141281`` and ``a71591e82044``), and was not read again for release 4.2: among
them power by class, the static IR drop, the hold-buffer classes and the integration check's table. Some figures
still stand from release 4.0's release run signoff13 (commit b1b01bb) and are marked as release 4.0's where they
appear. The generated tables name the commit at which they were written. Figures
that rest on the SRAMs' typical-only views are marked as estimates. Setup figures inside the block are given at 83.3
MHz, the tighter grade.


Corners
-------

The block is timed in both modes and at both grades at five corners, and the hand-off set holds views of each. At
1.60 V the kit's slow cells are slower cold than hot, and at 1.95 V about half of the fast arcs are faster hot than
cold, so the slow and the fast role each have a corner at both ends of the range.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - extraction
     - what it is for
   * - ``ss_100C_1v60``
     - slow, 1.60 V, 100 C
     - maximum RC
     - setup and hold
   * - ``ss_n40C_1v60``
     - slow, 1.60 V, -40 C
     - maximum RC
     - setup, since most arcs are slowest here, and hold of the RMII receive pins, whose clock tree slows more than
       their data path
   * - ``tt_025C_1v80``
     - typical, 1.80 V, 25 C
     - nominal RC
     - hold, power and IR drop
   * - ``ff_n40C_1v95``
     - fast, 1.95 V, -40 C
     - minimum RC
     - hold
   * - ``ff_100C_1v95``
     - fast, 1.95 V, 100 C
     - minimum RC
     - hold, since about half of the arcs are fastest here

Setup and hold are checked at every corner. Wire resistance falls as the metal cools, so maximum RC at -40 C is
pessimistic, but it is the usual pairing and we keep it. The tables below name the corners short (ss 100 C, ss
-40 C, tt 25 C, ff -40 C, ff 100 C).

Releases up to 3.0 were timed at three corners only (ss 100 C, tt 25 C and ff -40 C) and were never timed at ss
-40 C or ff 100 C. Their hand-off sets hold models of those three corners alone. Timed at the new corners
unchanged, release 3.0's layouts of both outlines miss setup at 83.3 MHz at ss -40 C (run meas1).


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
   * - ``esw_ss_100C_1v60_late.lib``, ``esw_ss_100C_1v60_early.lib``, ``esw_ss_100C_1v60.spef``
     - late and early timing models of the functional mode at ss 100 C, parasitics with maximum RC
     - each model is written in a session of its own that loads its corner's cells alone, and serves both grades;
       the parasitics are for flat timing of the netlist
   * - ``esw_ss_n40C_1v60_late.lib``, ``esw_ss_n40C_1v60_early.lib``, ``esw_ss_n40C_1v60.spef``
     - the same at ss -40 C, maximum RC
     -
   * - ``esw_tt_025C_1v80_late.lib``, ``esw_tt_025C_1v80_early.lib``, ``esw_tt_025C_1v80.spef``
     - the same at tt 25 C, nominal RC
     -
   * - ``esw_ff_n40C_1v95_late.lib``, ``esw_ff_n40C_1v95_early.lib``, ``esw_ff_n40C_1v95.spef``
     - the same at ff -40 C, minimum RC
     -
   * - ``esw_ff_100C_1v95_late.lib``, ``esw_ff_100C_1v95_early.lib``, ``esw_ff_100C_1v95.spef``
     - the same at ff 100 C, minimum RC
     -
   * - ``esw_hold_buffers.txt``, ``.csv``
     - every hold buffer classed by the hold path it repairs
     - see *Hold buffers*
   * - ``esw_pins.rst``, ``esw_port_margins.rst``
     - the two tables under *Pins* and *Port margins*
     - port margins at both grades and every corner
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
  hold check, gets no more hold slack than on the extracted wire. In release 4.0's hand-off ``s_axi_wdata[27]`` at
  ss 100 C got 0.056 of 0.059 pF, which would otherwise have given it 0.015 ns more.
- The clock-tree arcs give the nominal insertion, for balancing.
- There is no clock uncertainty and no driving cell.

One set of models serves both grades. They are written in sessions that read the 83.3 MHz constraints, and the
first line of each library names that grade. The model writer times each check and each clock-to-output arc from
the clock edge and takes in no period and no bound of the constraints, so the grade does not enter the arcs. We
checked this on release 2.0's layout (sign-off trial trial15) by writing the ss 100 C libraries under the 75 MHz
constraints as well, and the nominal, late and early libraries came out the same byte for byte. The hand-off of
signoff13 did not repeat that comparison.

At each of the five corners the top reads that corner's late library with ``read_liberty -max`` and its early one
with ``-min``, and times them with propagated clocks, since with ideal clocks the timer takes the models' clock-tree
paths off their arcs and the block's insertion is lost. It adds no derate to the models' arcs. Its own OCV goes on
its own cells, wires and clock latency, its clock uncertainty on every check, and its registers are balanced to the
block's mean insertion of each domain at each corner (*Clocks*). The early capacitances hold for drivers no stronger
than ``buf_4``. A stronger driver on a long input is timed flat.

The models need care in three more points:

- They cover the functional mode. Scan shift is timed flat from the netlist, SPEF and ``esw_shift.sdc``.
- The model writer leaves out exceptions with ``-to`` or ``-through``. The sideband, wake and ``scan_out`` outputs
  appear as ordinary clock-to-output arcs of their registers, which is tighter than their 10 ns bounds and the
  ``scan_out`` bound of one ``core_clk`` period.
- The constraints' port budgets resolve their reference pins against tt 25 C arrivals in the typical session.

Five inputs are unloaded and have no arcs: ``host_rx_keep[0]``, ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``.
Keep is contiguous from byte 0, and the registers are accessed whole.

Integration check
~~~~~~~~~~~~~~~~~

The check reads the LEF and both libraries of each corner in a fresh session. It compares their pins, directions,
bus widths and arcs with the netlist's ports, with each other and across the corners, and requires a setup and a
hold arc on every used input and a clock-to-output arc on every output. The latest and the earliest clock-to-output
of both slow corners' models must lie above those of the typical corner, and those above both fast corners', which
catches a fast model written with the slow cells loaded. The two corners of one role are not ordered against each
other, because the slow cells are slower cold and about half of the fast arcs are faster hot.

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

- ``make integration-check-bad`` renames one pin (``host_tx_valid``) in a copy of the late model of ff -40 C, the
  first fast corner of the Makefile's corner table (``CORNERS``), and must fail on that pin.
- ``make integration-check-nolatency`` clocks the wrapper without the block's insertion, and must fail on hold.
- ``make integration-check-nominal`` takes the models written without derate, as release 1.1 handed them off,
  for both libraries, and must find them optimistic.

The figures below are release 4.1's, from the hand-off of release 2.1's outline in signoff14. The compact
outline's hand-off passed the same check at every corner at both grades, with at most 0.005 ns of optimism. The
paragraph after the table describes release 4.0's check and has not been read again for release 4.1, whose largest
pessimism, up to 0.089 ns, lies on ``host_rx_data[0]`` hold.

.. list-table:: Integration check by ``make handoff``, release 4.1 (signoff14, ns)
   :header-rows: 1

   * - grade
     - corner
     - setup, models / flat
     - hold, models / flat
     - largest pessimism
     - largest optimism
   * - 83.3 MHz
     - ss 100 C
     - 2.683 / 2.684
     - 0.587 / 0.586
     - 0.076 (``host_rx_data[0]`` hold)
     - 0.004
   * - 83.3 MHz
     - ss -40 C
     - 2.530 / 2.550
     - 0.592 / 0.591
     - 0.089 (``host_rx_data[0]`` hold)
     - 0.004
   * - 83.3 MHz
     - tt 25 C
     - 3.237 / 3.237
     - 0.243 / 0.243
     - 0.046 (``host_rx_data[0]`` hold)
     - 0.001
   * - 83.3 MHz
     - ff -40 C
     - 3.410 / 3.411
     - 0.110 / 0.111
     - 0.030 (``host_rx_data[0]`` hold)
     - 0.001
   * - 83.3 MHz
     - ff 100 C
     - 3.389 / 3.389
     - 0.116 / 0.117
     - 0.027 (``host_rx_data[0]`` hold)
     - 0.001
   * - 75 MHz
     - ss 100 C
     - 7.732 / 7.731
     - 0.587 / 0.586
     - 0.076 (``host_rx_data[0]`` hold)
     - 0.004
   * - 75 MHz
     - ss -40 C
     - 6.882 / 6.882
     - 0.592 / 0.591
     - 0.089 (``host_rx_data[0]`` hold)
     - 0.004
   * - 75 MHz
     - tt 25 C
     - 10.314 / 10.314
     - 0.243 / 0.243
     - 0.046 (``host_rx_data[0]`` hold)
     - 0.001
   * - 75 MHz
     - ff -40 C
     - 11.300 / 11.301
     - 0.110 / 0.111
     - 0.030 (``host_rx_data[0]`` hold)
     - 0.001
   * - 75 MHz
     - ff 100 C
     - 11.287 / 11.288
     - 0.116 / 0.117
     - 0.027 (``host_rx_data[0]`` hold)
     - 0.001

The models agree with flat timing within 14 ps at every check but seven at each slow corner and two at tt 25 C, and
at every check at both fast corners. Those lie on the AXI write data inputs, on ``host_rx_data[5]`` and
``host_rx_data[7]`` and on ``scan_in[7]`` and ``scan_in[8]``, where the models are pessimistic. The most is 0.039 ns
of hold at ``s_axi_wdata[27]`` (0.059 pF) at ss 100 C and 0.040 ns of setup at ``scan_in[8]`` at ss -40 C. At
``s_axi_wdata[27]`` the early capacitance is set for a ``buf_4``, which is stronger than the wrapper's register. The
grade moves the setup slack of both runs alike and leaves hold as it is. Clock to output falls from both slow
corners (latest 8.841 and 10.239 ns at ss 100 C and ss -40 C) to tt 25 C (4.603 ns) and on to both fast corners
(2.972 and 3.050 ns at ff -40 C and ff 100 C).

.. list-table:: The failing runs at 83.3 MHz, release 4.0 (signoff13, ns)
   :header-rows: 1

   * - corner
     - worst hold without the insertion
     - models without derate, largest optimism
   * - ss 100 C
     - -2.732
     - 0.413 (``rmii_tx_en[0]`` setup)
   * - ss -40 C
     - -3.266
     - 0.478 (``scan_out[10]`` setup)
   * - tt 25 C
     - -1.612
     - 0.215 (``scan_out[13]`` setup)
   * - ff -40 C
     - -1.128
     - 0.140 (``scan_out[13]`` setup)
   * - ff 100 C
     - -1.173
     - 0.144 (``rmii_txd[10]`` setup)

The models without derate, written from the same database, read up to 0.37 ns more setup slack
(``host_tx_ready``) and 0.34 ns more hold slack (``s_axi_araddr[4]``) at the inputs at ss 100 C than flat timing,
and 0.41 ns more of each at the outputs (``rmii_tx_en[0]`` setup, ``rmii_tx_en[4]`` hold). At ss -40 C they read up
to 0.44 and 0.38 ns more at the inputs (``host_tx_ready`` setup, ``s_axi_awaddr[4]`` hold) and 0.48 and 0.45 ns
more at ``scan_out[10]``.


Pins
----

The pins lie on the west, south and east edges and the southwest corner. The north edge has none. The RMII pins
of the seven ports are interleaved between 178 and 699 um on the west edge, the sideband at 760 to 990 um, and the
host port, AXI4-Lite and ``irq`` in the lowest 612 um of the east edge, south of the buffer array. The clocks and
resets are at the southwest corner. All signal pins are on met3 (west, east and the corner) or met2 (south).
Release 4.1's layout places the signal pins afresh within these ranges, so most positions differ from release
4.0's, and the top must take them from the table below or from this release's LEF.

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
mean below. Release 4.2 moves ``axi_clk`` later and ``core_clk`` earlier than release 4.1 (the pair is now
balanced on its latest sinks), so a top balanced to an earlier table must be balanced again to this one.

.. list-table:: Clock insertion at the register and SRAM clock pins (ns, least / mean / most, extracted, no derate)
   :header-rows: 1

   * - clock
     - ss 100 C
     - ss -40 C
     - tt 25 C
     - ff -40 C
     - ff 100 C
   * - ``core_clk``
     - 4.33 / 4.62 / 4.83
     - 5.09 / 5.38 / 5.65
     - 2.38 / 2.52 / 2.64
     - 1.56 / 1.66 / 1.73
     - 1.57 / 1.68 / 1.76
   * - ``axi_clk``
     - 4.96 / 5.04 / 5.06
     - 5.46 / 5.56 / 5.59
     - 2.70 / 2.74 / 2.75
     - 1.78 / 1.81 / 1.82
     - 1.85 / 1.88 / 1.89
   * - ``rmii_ref``
     - 3.71 / 3.98 / 4.14
     - 4.36 / 4.66 / 4.91
     - 2.02 / 2.17 / 2.24
     - 1.34 / 1.43 / 1.47
     - 1.35 / 1.45 / 1.49
   * - ``aon_clk``
     - 2.18 / 2.19 / 2.20
     - 2.45 / 2.47 / 2.48
     - 1.21 / 1.22 / 1.23
     - 0.82 / 0.82 / 0.83
     - 0.83 / 0.84 / 0.84

The latest sinks of ``core_clk`` and ``axi_clk`` lie within 0.3 ns of each other at every corner: 0.230 ns at
ss 100 C, 0.056 ns at ss -40 C, 0.113 ns at tt 25 C and 0.086 and 0.130 ns at ff -40 C and ff 100 C, ``axi_clk`` the
later but at ss -40 C. The ``axi_clk`` tree is padded in front of its clock mux until its latest sink meets
``core_clk``'s, and its registers spread little, so its mean lies after ``core_clk``'s by 0.416 ns at ss 100 C,
0.180 ns at ss -40 C, 0.219 ns at tt 25 C and 0.154 and 0.200 ns at the fast corners. A top that times its own
registers against the block's ``axi_clk`` ports takes these means. Skew is within the specification's 0.6 ns at
every corner in every domain of this outline: ``core_clk`` has 0.499 ns at ss 100 C and 0.558 ns at ss -40 C,
``rmii_ref`` 0.436 and 0.553 ns, and no domain has more than 0.257 ns at tt 25 C and the fast corners.

The 3.5 ns insertion limit is met at every corner by ``aon_clk`` and at tt 25 C and both fast corners by all four
(2.753 ns at most). At both slow corners ``core_clk`` (4.830 and 5.646 ns at ss 100 C and ss -40 C), ``axi_clk``
(5.060 and 5.590 ns) and ``rmii_ref`` (4.141 and 4.909 ns) miss it, and ``make clock-report`` fails on these six
figures. They are listed misses of the release, with their figures and causes in the pending list.

Release 4.1's clock gates in the queue manager put the gated counts, heads, tails and reference counts one stage
deeper in ``core_clk``, and the tree builder balances the rest of the tree to them. Both outlines' trees were rebuilt
with the gates. Release 2.1's outline resizes, after the tree is built, each clock buffer that is small for its load,
and the compact outline builds its trees of ``clkbuf_8`` and ``clkbuf_16`` only (run clk1). The latest sink of every
domain comes later than in release 4.0 at every corner. The ``core_clk`` mean is later by 0.40 ns at ss 100 C, 0.60 ns
at ss -40 C, 0.22 ns at tt 25 C and 0.13 to 0.14 ns at the fast corners, and its latest sink by 0.457 ns at ss 100 C
and 0.702 ns at ss -40 C (release 4.0: 4.582 and 5.205 ns). ``axi_clk`` follows ``core_clk``. ``core_clk``,
``axi_clk`` and ``rmii_ref`` are now also later at ss 100 C than in release 3.0's layout (``core_clk`` 4.756,
``axi_clk`` 4.525, ``rmii_ref`` 3.793 ns, run meas1). The specification's clocking section gives the stage-by-stage
budget and the trees that were tried.

The distortion of ``core_clk`` that the block tolerates is the setup slack of its worst path between opposite
edges, timed with the 45% to 55% duty cycle in its uncertainty, plus that 5% of the period. Its worst corner is ss
-40 C, and on release 4.1's layout (``make duty-paths``) the path is the half-cycle read of buffer bank 2's low
macro (``dout1[18]`` into its read register) at both grades. At ss 100 C the worst is the read of bank 1's high
macro (``dout1[17]``).

.. list-table:: Duty-cycle distortion of ``core_clk`` at the block's pin
   :header-rows: 1

   * - grade
     - required of the clock unit
     - slack at ss 100 C / ss -40 C
     - tolerated at ss -40 C
   * - 83.3 MHz (12.000 ns)
     - 45% to 55% (0.60 ns)
     - +1.799 / +1.637 ns
     - 2.24 ns, about 31% to 69%
   * - 75 MHz (13.333 ns)
     - 45% to 55% (0.67 ns)
     - +2.359 / +2.197 ns
     - 2.86 ns, about 29% to 71%

Release 4.0's layout tolerated 1.93 ns at 83.3 MHz at ss -40 C, and release 3.0's 2.53 ns at ss 100 C. The flow times
these paths at 50%, and its power recovery at the slow corners gave part of their slack back as smaller cells. Hold
does not narrow the range, because an opposite-edge hold check spans half a period.

In ``shift`` the four trees run from ``scan_clk``. The means of its four domains lie between 4.60 and 4.95 ns at ss
100 C, 5.00 and 5.86 ns at ss -40 C, 2.51 and 2.71 ns at tt 25 C, 1.67 and 1.79 ns at ff -40 C and 1.74 and 1.80 ns at
ff 100 C, with ``core_clk`` the latest at every corner. ``rmii_ref`` and ``aon_clk`` approach the ``core_clk`` mean by
buffers on their own ``scan_clk`` branch in front of their clock muxes, which act in shift only. The tester's budgets
count from the mean arrival of ``scan_clk``.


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
grade and every corner. Hold is the same at both grades, and the grade moves setup only on the host, AXI, ``irq``
and scan ports. Setup is least at ss -40 C in every group but three. The RMII receive inputs in ``func`` keep over
10.7 ns at every corner, and the PHY sideband outputs and ``wake_out`` in ``shift`` are least at ss 100 C. In
``func`` the tightest holds are RMII receive at ss -40 C (0.078 ns, against 0.808 ns at ss 100 C), RMII transmit at
ff -40 C (0.086 ns) and the AXI inputs at ff -40 C (0.178 ns). At 83.3 MHz the tightest setup is at the host inputs
at ss -40 C (0.320 ns, 0.944 ns at ss 100 C). At 75 MHz the host inputs keep 1.613 ns, and RMII transmit at ss
-40 C is the tightest with 0.950 ns, the same at either grade. In ``shift`` the tightest hold is at the AXI outputs
at ss -40 C, where ``s_axi_rvalid`` keeps 0.014 ns (0.043 ns at ff -40 C), and the PHY sideband outputs are least
there too (0.177 ns). The other groups are least at the fast corners. At ff 100 C the PHY sideband inputs keep
0.086 ns, the scan inputs 0.181 ns, the host inputs and resets 0.200 ns, the AXI inputs 0.215 ns and the RMII
receive inputs 0.477 ns.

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

The chains are stitched by location: 15,343 flops in 16 chains of 958 and 959, with 17 ``dlxtn`` lockup latches where
a chain changes domain. Fourteen chains have one at their step from ``rmii_ref`` to ``core_clk``, and of these one
steps on to ``axi_clk`` and one to ``aon_clk``. One more chain steps from ``core_clk`` to ``axi_clk``, and one stays
in a single domain. The spare flip-flops are on no chain. The SRAM arrays are not in the chains and are not tested by
scan. The shift simulation of the final netlist (``make scan-sim SCAN_STAGE=final``) shifted 2,925 cycles through all
16 chains with no wrong bit in release 4.0. In signoff14 it did the same on release 4.1's netlists of both outlines. Only shift is signed off. The capture cycle
with ``scan_en`` low is not a mode of the constraints.


Hold buffers
------------

Every hold buffer is classed by the hold path with the least slack through it, over both modes and the five
corners, each timed on its own extraction. Scan comes first, then I/O, macro, cross-domain and within-domain. Hold
does not depend on the grade, so the one repair serves both.

.. list-table:: Hold buffers, final layout (share of 747,633 um2 of standard-cell area without spares; limit 8%)
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share
     - needed in func / shift
   * - scan
     - 119
     - 482
     - 0.064%
     - 118 / 1 (func at ff -40 C, shift at ff 100 C)
   * - I/O
     - 114
     - 1,041
     - 0.139%
     - 105 / 9 (42 in func at ss -40 C, the rest of func at ff -40 C, shift 6 at ff -40 C and 3 at ff 100 C)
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
     - 633
     - 5,140
     - 0.687%
     - 91 / 542 (all at ff -40 C but five in shift at ff 100 C)
   * - total
     - 866
     - 6,663
     - 0.891%
     - 314 / 552

Every buffer's least slack lies at a fast corner but 42, the delay cells on the RMII receive pins, whose paths are
tightest in ``func`` at ss -40 C. Release 4.0 had 29 delay cells on these pins. Three I/O buffers (on
``host_tx_ready``, ``phy_sleep`` and ``rmii_rst_n``), one scan buffer and five within-domain buffers bind in ``shift``
at ff 100 C, and the rest at ff -40 C. Most within-domain buffers sit on paths that are timed only in ``shift``, where
all four domains run from one ``scan_clk``; they also keep the capture cycle safe. The scan class counts
functional-mode paths into the flops' SCD pins too, because the scan flops check hold on SCD whatever SCE holds.


Known risks, measured
---------------------

These figures come from ``make risk-report`` at 83.3 MHz on release 4.1's layout (signoff14), at every corner, with
the constraints' derates (cells and nets 0.95 and 1.05, SRAM macros 0.90 and 1.10).

RMII receive and transmit
~~~~~~~~~~~~~~~~~~~~~~~~~

The 28 receive pins (``rmii_rxd``, ``rmii_crs_dv``, ``rmii_rx_er``) are timed against ``rmii_ref`` at the pin, so
the tree's insertion comes straight off their 3 ns minimum input delay. Their worst corner is ss -40 C in func,
where the ``rmii_ref`` tree slows more than the short path from the pin. Between the pins and their registers lie
28 ``buf_2``, 28 ``dlygate4sd3_1`` and 14 ``dlygate4sd1_1``, one to three delay cells to a pin, which the ECO round
sizes against both slow and both fast corners. Without them the worst pin would miss hold by up to 1.31 ns at
ss -40 C, against 0.46 ns in release 4.0, since release 4.1's ``rmii_ref`` tree is later.

.. list-table:: RMII receive pins, func (ns)
   :header-rows: 1

   * - corner
     - ``rmii_ref`` at the pin registers (derated, late)
     - delay of the cells on a pin
     - slack less that delay
     - worst hold slack
     - worst setup slack
   * - ss 100 C
     - 3.83 to 3.96
     - 1.09 to 1.69
     - -0.53 to -0.21
     - 0.81
     - 11.00
   * - ss -40 C
     - 4.57 to 4.72
     - 1.09 to 1.70
     - -1.31 to -0.96
     - 0.08
     - 11.50
   * - tt 25 C
     - 2.09 to 2.17
     - 0.54 to 0.86
     - 1.03 to 1.21
     - 1.72
     - 10.93
   * - ff -40 C
     - 1.38 to 1.43
     - 0.35 to 0.58
     - 1.67 to 1.81
     - 2.15
     - 10.78
   * - ff 100 C
     - 1.38 to 1.44
     - 0.37 to 0.60
     - 1.68 to 1.81
     - 2.15
     - 10.77

In ``shift`` the receive pins are timed against ``scan_clk``, and their least hold is at the fast corners (0.477 ns
at ff 100 C, *Budgets and port margins*).

The transmit pins carry delay cells after their registers for the PHY's 2.5 ns hold, and the whole ``rmii_ref`` tree
counts against the PHY's 8 ns setup. Setup keeps 0.950 ns at ss -40 C, and hold 0.086 ns at ff -40 C (*Budgets
and port margins*). Neither depends on the grade.

Scan across four domains
~~~~~~~~~~~~~~~~~~~~~~~~

In shift a lockup latch holds each bit for half a ``scan_clk`` period, so the next domain sees at least 19.56 ns
of hold slack. The tightest check is the last flop of a domain into its own latch, 0.22 ns at ff -40 C. The
domain means of ``scan_clk`` lie within 0.35 ns of each other at ss 100 C, 0.86 ns at ss -40 C, 0.20 ns at tt
25 C and 0.12 and 0.06 ns at the fast corners.

.. list-table:: Domain steps in the chains (ns, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C)
   :header-rows: 1

   * - step
     - latches
     - least hold into the latch
     - least hold from the latch to the next domain
   * - ``rmii_ref`` to ``core_clk``
     - 14
     - 0.78 / 0.80 / 0.37 / 0.22 / 0.24
     - 20.13 / 19.56 / 19.97 / 19.97 / 20.00
   * - ``core_clk`` to ``axi_clk``
     - 2
     - 1.23 / 1.34 / 0.62 / 0.37 / 0.38
     - 20.28 / 19.96 / 20.08 / 20.05 / 20.06
   * - ``core_clk`` to ``aon_clk``
     - 1
     - 1.75 / 2.00 / 0.87 / 0.53 / 0.54
     - 20.88 / 20.87 / 20.38 / 20.22 / 20.19

From ``scan_clk`` the trees take 11 to 13 stages into ``core_clk``, 15 into ``axi_clk``, 13 to 14 into
``rmii_ref`` and 20 into ``aon_clk``. The ``axi_clk`` count holds the balance buffers that keep it with
``core_clk`` in function; those of ``rmii_ref`` and ``aon_clk`` sit on their ``scan_clk`` branches and make up for
their shorter trees in shift only.

Typical-only SRAM views (estimates)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have a typical view only (1.8 V, 25 C), read at every corner. The derate scales their clock-to-output
arc, not their setup and hold checks, so the margin into a macro is the slack on the typical check.

.. list-table:: Macro checks at 83.3 MHz (ns, estimates)
   :header-rows: 1

   * - check
     - worst corner and pin
     - slack
     - what the margin covers
   * - hold, into a macro
     - ff -40 C, link memory ``addr1[2]``
     - 0.266
     - a real hold time up to 0.210 ns (typical -0.056)
   * - hold, from a macro
     - ss -40 C, address table ``dout1[0]``
     - 5.587
     - any clock-to-output delay
   * - setup, into a macro
     - ss -40 C, buffer bank 2 ``din0[28]``
     - 0.625
     - a real setup time up to 0.728 ns (typical 0.103)
   * - setup, from a macro
     - ss -40 C, buffer bank 2 ``dout1[18]``
     - 1.637
     - a clock-to-output up to 2.090 ns, 5.1 times typical

The top should keep the macro derate, treat these figures as estimates, and not count on the 0.21 ns of hold or
0.63 ns of setup at the macro pins until slow and fast views of the macros exist. The cold corner is the one to
watch: a real macro is likely slower at ss -40 C than at ss 100 C, as the cells are.

Arbitration, steering and read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write port is arbitrated, bank-selected and steered in one cycle. Repair put no hold buffer on any path into
the six bank macros or from their read data, so hold delay costs these paths no setup margin.

.. list-table:: Buffer paths at 83.3 MHz (ns, estimates, since every path starts or ends at a macro pin)
   :header-rows: 1

   * - group
     - pins
     - worst setup, ss 100 C / ss -40 C
     - worst hold, ff -40 C / ff 100 C
     - hold buffers
   * - write (``csb0``, ``addr0``, ``din0``)
     - 252
     - 1.802 / 0.625
     - 0.395 / 0.413
     - 0
   * - read address (``csb1``, ``addr1``)
     - 60
     - 2.047 / 0.642
     - 0.442 / 0.422
     - 0
   * - read data (``dout1`` to the read registers)
     - 192
     - 1.799 / 1.637
     - 5.737 / 5.764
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

Every group of release 4.1's layout is whole and free. ``make spare-table``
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
  gates, so the block's current follows its traffic. Release 4.1 adds 40 gates in the queue manager: one for each
  queue's counts, head and tail (16) and one for each group of eight reference counts (24). They cover 1,056
  registers that were clocked on every cycle and change on well under one cycle in a hundred (run meas2).

The figures below are release 4.1's, from the power and IR-drop checks of signoff14 at both grades on release 2.1's
outline. They come from the sustained workload's activity at tt 25 C, with ``make power-report`` putting the
instances in classes and domains, and they are estimates. The SRAMs have typical views only, and their share holds
the specification's 5 mW for each macro beside what their Liberty states (2.2 mW over the nine). The activity comes
from a run without cell delays, so glitch power is left out. At 83.3 MHz the block takes 87.01 mW, under the grade's
goal of 92.4 mW (release 4.0: 92.42 mW), and at 75 MHz 84.37 mW, 38.3% below release 1.0's 136.7 mW, where the
specification asks for at least 10%. The compact outline takes 86.48 and 83.86 mW. The spare and physical cells
draw nothing, and the classes add up to the totals to within the rounding.

.. list-table:: Power by class on the workload at tt 25 C, release 4.1 (signoff14, mW, estimates; release 4.0 in brackets)
   :header-rows: 1

   * - class
     - 75 MHz (13.333 ns)
     - 83.3 MHz (12.000 ns)
   * - clock trees, clock gates and clock muxes
     - 13.61 (14.87)
     - 14.68 (16.07)
   * - register clock pins
     - 19.11 (22.85)
     - 20.49 (24.65)
   * - register data
     - 1.15 (1.14)
     - 1.19 (1.17)
   * - SRAM
     - 47.20 (47.20)
     - 47.22 (47.22)
   * - combinational logic
     - 3.12 (3.00)
     - 3.26 (3.13)
   * - hold buffers and delay cells
     - 0.04 (0.04)
     - 0.04 (0.04)
   * - leakage
     - 0.14 (0.14)
     - 0.14 (0.14)
   * - total
     - 84.37 (89.24)
     - 87.01 (92.42)

.. list-table:: Clock and register clock-pin power by domain on the workload at tt 25 C, release 4.1 (signoff14, mW, estimates)
   :header-rows: 1

   * - domain
     - registers
     - behind a clock gate
     - tree and gates, 75 / 83.3 MHz
     - register clock pins, 75 / 83.3 MHz
   * - ``core_clk``
     - 9,465
     - 6,121
     - 9.08 / 10.09
     - 11.72 / 13.02
   * - ``axi_clk``
     - 413
     - 0
     - 0.62 / 0.68
     - 0.72 / 0.81
   * - ``rmii_ref``
     - 4,923
     - 2,022
     - 3.88 / 3.88
     - 6.64 / 6.64
   * - ``aon_clk``
     - 559
     - 0
     - 0.01 / 0.01
     - 0.03 / 0.03

The ``scan_clk`` muxes and balance buffers take 0.02 mW in function. The ``axi_clk`` padding stages (its clock mux
and balance buffers) take 0.015 mW at 83.3 MHz. The static drop, with ideal supplies at the ends of the met5 straps,
is within the block's 1.5% on both rails:

.. list-table:: Static IR drop on the workload at tt 25 C, release 4.1 (signoff14, estimates)
   :header-rows: 1

   * - rail
     - 75 MHz
     - 83.3 MHz
   * - VDD
     - 0.295% (5.31 mV, at a buffer bank 1 macro)
     - 0.302% (5.44 mV, at a buffer bank 1 macro)
   * - VSS
     - 0.289% (5.20 mV, at a buffer bank 0 macro)
     - 0.296% (5.33 mV, at a buffer bank 0 macro)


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

The figures come from the compact layout of release 4.1's release run signoff14 (final DEF ``a71591e82044``): the
clock figures from ``make OUTLINE=compact clock-report``, the pin and port-margin tables from ``pin-table`` and
``port-report``, and the other layout figures from ``risk-report``, ``hold-report``, ``duty-paths`` and
``spare-table``. The hand-off figures and the integration check, power and IR drop are still release 4.0's, from the
compact layout of signoff13 (final DEF ``9011e989d539``), and are marked so.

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
     - 58.8%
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
are interleaved between 121 and 520 um, and the PHY sideband lies at 600 to 793 um. The host port, AXI4-Lite and
``irq`` occupy the lowest 510 um of the east edge (20 to 510 um). The south edge holds the wake and scan pins at
20 to 640 um. As in release 2.1's outline, release 4.1 places the pins afresh within these ranges, so most positions
differ from release 4.0's. The drivers and loads that the constraints assume are those of release 2.1.

.. include:: generated/esw_c_pins.rst

Hand-off set
~~~~~~~~~~~~

``make OUTLINE=compact handoff`` builds the set into ``build/esw_c/handoff_set/``. It holds the files of the table
under *Hand-off views* with the same names, so the two outlines' sets are told apart by their folder, by
``MANIFEST.txt``, which names the outline, and by the integration summaries, whose first line names the outline
and the build. The top must take every view of one set from one folder. The release run writes the manifest.

The early models give less input capacitance to long inputs in the same way. In release 4.0's hand-off the largest
effect was at ``host_rx_data[27]`` (0.092 of 0.109 pF at ss 100 C, 0.087 of 0.109 pF at ss -40 C), where the lumped
load would otherwise have given up to 0.039 and 0.042 ns more hold slack.

In release 4.0 the integration check ran at all five corners at both grades and passed, and it rejected all three
broken inputs (``integration-check-bad``, ``-nolatency`` and ``-nominal``). The figures below are those of
signoff13. We have not yet read the check on release 4.1's compact set, whose wrapper registers are clocked at the
later means of release 4.1.

.. list-table:: Integration check of the compact outline, ``make OUTLINE=compact handoff``, release 4.0 (signoff13, ns)
   :header-rows: 1

   * - grade
     - corner
     - setup, models / flat
     - hold, models / flat
     - largest pessimism
     - largest optimism
   * - 83.3 MHz
     - ss 100 C
     - 2.698 / 2.709
     - 0.595 / 0.595
     - 0.115 (``host_rx_data[27]`` hold)
     - 0.004
   * - 83.3 MHz
     - ss -40 C
     - 2.496 / 2.506
     - 0.649 / 0.651
     - 0.128 (``host_rx_data[27]`` hold)
     - 0.003
   * - 83.3 MHz
     - tt 25 C
     - 3.214 / 3.220
     - 0.254 / 0.255
     - 0.070 (``host_rx_data[27]`` hold)
     - 0.001
   * - 83.3 MHz
     - ff -40 C
     - 3.414 / 3.417
     - 0.114 / 0.114
     - 0.044 (``host_rx_data[27]`` hold)
     - 0.001
   * - 83.3 MHz
     - ff 100 C
     - 3.421 / 3.424
     - 0.107 / 0.107
     - 0.036 (``host_rx_data[27]`` hold)
     - 0.001
   * - 75 MHz
     - ss 100 C
     - 7.448 / 7.448
     - 0.595 / 0.595
     - 0.115 (``host_rx_data[27]`` hold)
     - 0.004
   * - 75 MHz
     - ss -40 C
     - 6.751 / 6.753
     - 0.649 / 0.651
     - 0.128 (``host_rx_data[27]`` hold)
     - 0.003
   * - 75 MHz
     - tt 25 C
     - 10.187 / 10.187
     - 0.254 / 0.255
     - 0.070 (``host_rx_data[27]`` hold)
     - 0.001
   * - 75 MHz
     - ff -40 C
     - 11.209 / 11.210
     - 0.114 / 0.114
     - 0.044 (``host_rx_data[27]`` hold)
     - 0.001
   * - 75 MHz
     - ff 100 C
     - 11.176 / 11.176
     - 0.107 / 0.107
     - 0.036 (``host_rx_data[27]`` hold)
     - 0.001

In release 4.0, at 83.3 MHz the models were pessimistic by more than 14 ps at 41 checks at ss 100 C, 38 at ss -40 C,
18 at tt 25 C, 10 at ff -40 C and 7 at ff 100 C, the same at 75 MHz. Nearly all of them were on the host receive
inputs (``host_rx_data``, ``host_rx_keep``, ``host_rx_last``) and AXI write data, and four at ss 100 C were setup
checks on RMII transmit outputs. The largest setup pessimism was 0.063 ns at ``host_rx_data[27]`` at ss -40 C. Clock
to output fell from both slow corners (latest 9.229 and 10.002 ns at ss 100 C and ss -40 C) to tt 25 C (4.745 ns) and
on to both fast corners (3.130 and 3.224 ns at ff -40 C and ff 100 C), as the cross-corner check requires.

The check clocks its wrapper registers at the mean insertion that the hand-off session writes beside the models.
That session times the trees under the model constraints, which leave out the driving cells. In release 4.0 its
means, below, lay 0.06 ns (ss 100 C), 0.07 ns (ss -40 C), 0.03 ns (tt 25 C) and 0.02 ns (both fast corners) below
those of that release's clock report. Release 4.1's means under *Clock insertion* are later, so these values must
not be used to balance the top.

.. list-table:: Wrapper registers at the mean insertion, integration check, release 4.0 (signoff13, ns)
   :header-rows: 1

   * - clock
     - ss 100 C
     - ss -40 C
     - tt 25 C
     - ff -40 C
     - ff 100 C
   * - ``core_clk``
     - 4.409
     - 5.123
     - 2.399
     - 1.576
     - 1.603
   * - ``axi_clk``
     - 4.436
     - 4.972
     - 2.423
     - 1.597
     - 1.650
   * - ``rmii_ref``
     - 3.046
     - 3.353
     - 1.662
     - 1.104
     - 1.145
   * - ``aon_clk``
     - 2.088
     - 2.337
     - 1.151
     - 0.772
     - 0.792

.. list-table:: The failing runs at 83.3 MHz, compact outline, release 4.0 (signoff13, ns)
   :header-rows: 1

   * - corner
     - worst hold without the insertion
     - models without derate, largest optimism
   * - ss 100 C
     - -2.951
     - 0.435 (``rmii_tx_en[0]`` hold)
   * - ss -40 C
     - -3.468
     - 0.467 (``rmii_tx_en[0]`` setup)
   * - tt 25 C
     - -1.729
     - 0.221 (``rmii_txd[6]`` hold)
   * - ff -40 C
     - -1.202
     - 0.149 (``rmii_tx_en[0]`` setup)
   * - ff 100 C
     - -1.239
     - 0.153 (``rmii_txd[3]`` setup)

Clock insertion
~~~~~~~~~~~~~~~

The clock unit's requirements are those of release 2.1. The top balances its own tree to the insertions below,
which are the same at both grades. They are later than release 4.0's in every domain, so a top balanced to release
4.0's compact trees must be balanced again.

.. list-table:: Clock insertion of the compact outline at the register and SRAM clock pins (ns, least / mean / most, extracted, no derate)
   :header-rows: 1

   * - clock
     - ss 100 C
     - ss -40 C
     - tt 25 C
     - ff -40 C
     - ff 100 C
   * - ``core_clk``
     - 4.36 / 4.60 / 4.89
     - 5.16 / 5.43 / 5.79
     - 2.40 / 2.50 / 2.63
     - 1.58 / 1.64 / 1.72
     - 1.59 / 1.66 / 1.75
   * - ``axi_clk``
     - 5.05 / 5.09 / 5.12
     - 5.66 / 5.70 / 5.75
     - 2.73 / 2.75 / 2.76
     - 1.78 / 1.79 / 1.80
     - 1.84 / 1.85 / 1.86
   * - ``rmii_ref``
     - 3.19 / 3.35 / 3.48
     - 3.71 / 3.87 / 3.96
     - 1.72 / 1.82 / 1.87
     - 1.13 / 1.20 / 1.22
     - 1.14 / 1.22 / 1.25
   * - ``aon_clk``
     - 2.35 / 2.40 / 2.42
     - 2.71 / 2.77 / 2.80
     - 1.28 / 1.31 / 1.33
     - 0.84 / 0.87 / 0.88
     - 0.86 / 0.89 / 0.89

``aon_clk`` meets the 3.5 ns limit at every corner, and ``rmii_ref`` at every corner but ss -40 C, where it reaches
3.958 ns. ``core_clk`` and ``axi_clk`` miss it at both slow corners (4.890 and 5.119 ns at ss 100 C, 5.787 and
5.750 ns at ss -40 C), and ``axi_clk`` is 0.840 ns later at ss 100 C than release 3.0's 4.279 ns, which misses the
compact outline's target. The latest sinks of the pair lie within 0.3 ns of each other at every corner (0.230 ns at
ss 100 C, 0.037 ns at ss -40 C, 0.135 ns at tt 25 C, 0.083 and 0.116 ns at the fast corners), ``axi_clk`` the later
but at ss -40 C, and the ``axi_clk`` mean lies after ``core_clk``'s by 0.485 ns at ss 100 C and 0.148 to 0.272 ns
at the other corners. The ``core_clk`` skew is 0.626 ns at ss -40 C, over the specification's 0.6 ns and listed
(run r42), and 0.525 ns at ss 100 C; every other domain is within 0.29 ns at every corner. ``make clock-report``
fails on the skew and the five insertion misses, and they are listed in the pending list.

The worst path between opposite edges of ``core_clk`` is the half-cycle read of buffer bank 2 (``dout1[30]`` of the
high macro), with +0.251 ns at ss -40 C at 83.3 MHz after the clock unit's 5% (release 4.1: +0.958 ns). The duty
cycle that the block tolerates there was not read again in release 4.2; the margin is an estimate on the macros'
typical view.

Port margins
~~~~~~~~~~~~

The budgets are those of release 2.1. The margins of the compact layout are below.

The sign-off of the compact layout in the first step of signoff14 (``make OUTLINE=compact signoff``) misses hold in
``shift`` at both fast corners on the path from ``s_axi_awaddr[11]`` into ``u_axi_slave.bus_address[11]``, by
0.025 ns at ff -40 C and 0.022 ns at ff 100 C (5 and 6 of 31,958 endpoints), so that step ends in SIGNOFF FAIL at
both grades. The table, timed by ``make port-report`` on the same layout, gives these inputs 0.038 and 0.026 ns, and
we have not yet found the cause of the difference. Until it is settled, the tester must not count on hold at the
AXI write address inputs in shift. The miss is listed in the pending list.

.. include:: generated/esw_c_port_margins.rst

Hold buffer classes
~~~~~~~~~~~~~~~~~~~

.. list-table:: Hold buffers of the compact outline (share of 748,328 um2 of standard-cell area without spares; limit 8%)
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share
     - needed in func / shift
   * - scan
     - 66
     - 335
     - 0.045%
     - 57 / 9
   * - I/O
     - 171
     - 1,438
     - 0.192%
     - 90 / 81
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
     - 518
     - 4,064
     - 0.543%
     - 57 / 461
   * - total
     - 755
     - 5,837
     - 0.780%
     - 204 / 551

Every buffer's least slack lies at a fast corner: 204 buffers bind in ``func`` at ff -40 C, 436 in ``shift`` at
ff -40 C and 115 in ``shift`` at ff 100 C. No buffer is cross-domain, against three in release 4.0. The receive
pins carry 48 delay cells (44 ``dlygate4sd1_1`` and 4 ``dlygate4sd3_1``, one or two to a pin) on all 28 pins,
against 42 in release 2.1's outline. All 48 bind in ``shift`` at ff 100 C, where the tester's budget counts from the
mean arrival of ``scan_clk``, so the earlier compact ``rmii_ref`` tree helps them only in ``func``. Their least hold
is 0.050 ns there (``rmii_rx_er[6]``) and 0.121 ns in ``func`` at ss -40 C. The compact outline's target of no more
receive hold buffers than release 2.1's is therefore missed, and it is listed in the pending list.

Spare groups
~~~~~~~~~~~~

The compact layout holds 93 spare groups against release 2.1's 129, one to each tile of a 13 x 9 grid that no macro
covers, with the same cells, ties and names. They take 8,029 um2, and no logic cell lies more than 123 um in x or y
from a group's centre.

.. include:: generated/esw_c_spares.rst

Power
~~~~~

The table gives release 4.0's figures (signoff13) for both outlines, taken before release 4.1's queue manager gates.
We have not yet read power at 83.3 MHz on release 4.1's layouts.

.. list-table:: Power by class at 83.3 MHz on the workload at tt 25 C, release 4.0 (mW, estimates, ``make OUTLINE=compact power-report``)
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
     - 16.07
     - 15.72
   * - combinational logic
     - 3.13
     - 3.18
   * - register data, hold cells, leakage
     - 1.34
     - 1.33
   * - total
     - 92.42
     - 92.09

At 75 MHz release 4.1's compact layout takes 83.86 mW on the workload in signoff14 (release 4.0: 88.89 mW). Of this
the clock network takes 13.25 mW and the register clock pins 19.11 mW, and 6,122 of its 9,466 ``core_clk`` registers
sit behind a clock gate. In release 4.0 the static drop of the compact outline was 0.28% at 75 MHz and 0.29% at
83.3 MHz on the worse rail.

Figures that differ from release 2.1's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other figure of these notes that changes with the layout is listed here, from release 4.1's reports (signoff14)
on both layouts, but for the power rows, which are release 4.0's (signoff13) apart from the figures marked release
4.1. The rest hold for both outlines.

.. list-table::
   :header-rows: 1

   * - section
     - statement
     - release 2.1's outline
     - compact outline
   * - *Clocks*
     - ``core_clk`` against ``axi_clk`` mean, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C
     - 0.122 / 0.243 / 0.067 / 0.051 / 0.036 ns
     - 0.091 / 0.130 / 0.052 / 0.043 / 0.074 ns (``axi_clk`` the later but at ss -40 C)
   * - *Clocks*
     - skew at most, ss 100 C / ss -40 C
     - 0.502 / 0.570 ns (``core_clk``)
     - 0.417 / 0.563 ns (``core_clk``)
   * - *Clocks*
     - domains that miss 3.5 ns at ss 100 C / ss -40 C
     - ``core_clk``, ``axi_clk``, ``rmii_ref`` at both
     - ``core_clk``, ``axi_clk`` / and ``rmii_ref``
   * - *Clocks*
     - worst opposite-edge path at ss -40 C, 83.3 / 75 MHz, and the distortion tolerated
     - buffer bank 2, low macro, +1.637 / +2.197 ns; 2.24 / 2.86 ns (about 31% to 69% / 29% to 71%)
     - buffer bank 1, low macro, +0.958 / +1.518 ns; 1.56 / 2.18 ns (about 37% to 63% / 34% to 66%)
   * - *Clocks*, *Scan*
     - ``scan_clk`` domain means within, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C
     - 0.35 / 0.86 / 0.20 / 0.12 / 0.06 ns
     - 0.53 / 0.90 / 0.30 / 0.19 / 0.16 ns
   * - *Scan*
     - lockup latches
     - 17 (14 ``rmii_ref`` to ``core_clk``, 2 ``core_clk`` to ``axi_clk``, 1 ``core_clk`` to ``aon_clk``)
     - 13 (9 ``rmii_ref`` to ``core_clk``, 1 ``core_clk`` to ``axi_clk``, 3 ``core_clk`` to ``aon_clk``)
   * - *Hold buffers*
     - share of the standard-cell area
     - 0.891%
     - 0.780%
   * - *RMII receive and transmit*
     - ``rmii_ref`` at the receive pin registers, ss 100 C / ss -40 C (derated, late)
     - 3.83 to 3.96 / 4.57 to 4.72 ns
     - 3.23 to 3.28 / 3.71 to 3.77 ns
   * - *RMII receive and transmit*
     - cells between receive pins and registers
     - 28 ``buf_2``, 28 ``dlygate4sd3_1``, 14 ``dlygate4sd1_1``, up to three delay cells a pin
     - 28 ``buf_2``, 44 ``dlygate4sd1_1``, 4 ``dlygate4sd3_1``, up to two delay cells a pin
   * - *RMII receive and transmit*
     - receive func hold, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C
     - 0.81 / 0.08 / 1.72 / 2.15 / 2.15 ns
     - 0.57 / 0.12 / 1.59 / 2.03 / 2.02 ns
   * - *Typical-only SRAM views*
     - hold into a macro, worst corner
     - 0.266 ns at ff -40 C (link memory ``addr1``), a real hold time up to 0.210 ns
     - 0.320 ns at ff 100 C (address table ``din0``), up to 0.264 ns
   * - *Typical-only SRAM views*
     - setup into / from a macro at ss -40 C
     - 0.625 / 1.637 ns (5.1 times typical)
     - 0.927 / 0.958 ns (3.4 times typical)
   * - *Arbitration, steering and read data*
     - write, read address, read data: setup at ss -40 C, hold at ff -40 C
     - 0.625, 0.642, 1.637; 0.395, 0.442, 5.737 ns
     - 0.927, 1.027, 0.958; 0.351, 0.401, 5.782 ns
   * - *Spare cells*
     - groups, area
     - 129, 11,137 um2
     - 93, 8,029 um2
   * - *Power and IR drop*
     - total at 75 / 83.3 MHz, release 4.0
     - 89.24 / 92.42 mW (release 4.1 at 75 MHz: 84.37 mW)
     - 88.89 / 92.09 mW (release 4.1 at 75 MHz: 83.86 mW)
   * - *Power and IR drop*
     - static drop on the worse rail, 75 / 83.3 MHz, release 4.0
     - 0.311% / 0.325%
     - 0.28% / 0.29%

The port margins of both outlines at every corner are in their generated tables.
