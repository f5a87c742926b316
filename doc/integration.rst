Ethernet switch block: integration notes
========================================

``esw`` is the zonal gateway's eight-port Ethernet switch with TC10 sleep and wake control: seven RMII MACs, a
32-bit host port, an AXI4-Lite slave and the PHY sideband, in sky130, one flat level with nine SRAM macros. It is
an 83.3 MHz part that is also sold at 75 MHz. One layout, built and repaired at 83.3 MHz (``core_clk`` at
12.000 ns), is signed off at both speed grades, and the hand-off set carries the functional constraints of each.
Release 4.0 extends the block's timing to the vehicle's range of -40 C to 100 C. Both outlines were laid out again
for it on new masks, with the router's repair and the ECO round at both slow and both fast corners. These notes are
for the top-level owner. The ports and registers are specified in the interface notes (*Ethernet switch block:
interface*), and the plan with its floorplan, clocking, grades and corners in the specification (*The 83.3 MHz speed
grade*, *Temperature range*).

The figures are those of the release run signoff13 (commit b1b01bb), which built new layouts of both outlines for
release 4.0 (final DEF ``38bb1c4ea225`` for release 2.1's outline, ``9011e989d539`` for the compact one). They come
from the run's sign-off reports at both grades and from our reports on its build (``make clock-report``,
``hold-report``, ``risk-report``, ``port-report``, ``pin-table``, ``spare-table``, ``scan-sim``, ``power-report``
and ``handoff``), each corner timed in its own session on its corner's extraction. The generated tables name the
commit at which they were written. Figures that rest on the SRAMs' typical-only views are marked as estimates. Setup
figures inside the block are given at 83.3 MHz, the tighter grade.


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
  hold check, gets no more hold slack than on the extracted wire (``s_axi_wdata[27]`` at ss 100 C: 0.056 of
  0.059 pF, which would otherwise have given it 0.015 ns more).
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

.. list-table:: Integration check by ``make handoff`` (ns)
   :header-rows: 1

   * - grade
     - corner
     - setup, models / flat
     - hold, models / flat
     - largest pessimism
     - largest optimism
   * - 83.3 MHz
     - ss 100 C
     - 2.329 / 2.328
     - 0.705 / 0.705
     - 0.039 (``s_axi_wdata[27]`` hold)
     - 0.004
   * - 83.3 MHz
     - ss -40 C
     - 2.184 / 2.185
     - 0.790 / 0.791
     - 0.040 (``scan_in[8]`` setup)
     - 0.003
   * - 83.3 MHz
     - tt 25 C
     - 3.056 / 3.057
     - 0.323 / 0.323
     - 0.019 (``s_axi_wdata[27]`` hold)
     - 0.001
   * - 83.3 MHz
     - ff -40 C
     - 3.317 / 3.317
     - 0.158 / 0.158
     - 0.011 (``s_axi_wdata[27]`` hold)
     - 0.000
   * - 83.3 MHz
     - ff 100 C
     - 3.303 / 3.303
     - 0.151 / 0.152
     - 0.012 (``s_axi_wdata[27]`` hold)
     - 0.000
   * - 75 MHz
     - ss 100 C
     - 7.746 / 7.746
     - 0.705 / 0.705
     - 0.039 (``s_axi_wdata[27]`` hold)
     - 0.004
   * - 75 MHz
     - ss -40 C
     - 6.888 / 6.888
     - 0.790 / 0.791
     - 0.040 (``scan_in[8]`` setup)
     - 0.003
   * - 75 MHz
     - tt 25 C
     - 10.332 / 10.333
     - 0.323 / 0.323
     - 0.019 (``s_axi_wdata[27]`` hold)
     - 0.001
   * - 75 MHz
     - ff -40 C
     - 11.354 / 11.354
     - 0.158 / 0.158
     - 0.011 (``s_axi_wdata[27]`` hold)
     - 0.000
   * - 75 MHz
     - ff 100 C
     - 11.324 / 11.325
     - 0.151 / 0.152
     - 0.012 (``s_axi_wdata[27]`` hold)
     - 0.000

The models agree with flat timing within 14 ps at every check but seven at each slow corner and two at tt 25 C, and
at every check at both fast corners. Those lie on the AXI write data inputs, on ``host_rx_data[5]`` and
``host_rx_data[7]`` and on ``scan_in[7]`` and ``scan_in[8]``, where the models are pessimistic. The most is 0.039 ns
of hold at ``s_axi_wdata[27]`` (0.059 pF) at ss 100 C and 0.040 ns of setup at ``scan_in[8]`` at ss -40 C. At
``s_axi_wdata[27]`` the early capacitance is set for a ``buf_4``, which is stronger than the wrapper's register. The
grade moves the setup slack of both runs alike and leaves hold as it is. Clock to output falls from both slow
corners (latest 8.841 and 10.239 ns at ss 100 C and ss -40 C) to tt 25 C (4.603 ns) and on to both fast corners
(2.972 and 3.050 ns at ff -40 C and ff 100 C).

.. list-table:: The failing runs at 83.3 MHz (ns)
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
     - ss 100 C
     - ss -40 C
     - tt 25 C
     - ff -40 C
     - ff 100 C
   * - ``core_clk``
     - 4.02 / 4.38 / 4.58
     - 4.71 / 4.98 / 5.21
     - 2.22 / 2.40 / 2.48
     - 1.47 / 1.59 / 1.64
     - 1.49 / 1.62 / 1.69
   * - ``axi_clk``
     - 4.23 / 4.25 / 4.28
     - 4.67 / 4.70 / 4.74
     - 2.32 / 2.33 / 2.34
     - 1.54 / 1.55 / 1.56
     - 1.59 / 1.60 / 1.61
   * - ``rmii_ref``
     - 3.19 / 3.42 / 3.52
     - 3.49 / 3.82 / 4.15
     - 1.73 / 1.85 / 1.93
     - 1.14 / 1.22 / 1.26
     - 1.18 / 1.26 / 1.30
   * - ``aon_clk``
     - 2.20 / 2.21 / 2.22
     - 2.48 / 2.49 / 2.51
     - 1.21 / 1.22 / 1.22
     - 0.81 / 0.82 / 0.82
     - 0.83 / 0.84 / 0.84

The ``core_clk`` and ``axi_clk`` means differ by 0.126 ns at ss 100 C, 0.285 ns at ss -40 C, 0.066 ns at tt 25 C
and 0.038 and 0.019 ns at ff -40 C and ff 100 C, against the 0.3 ns allowed. The heavier ``core_clk`` tree slows
more when cold, so ss -40 C comes closest to the limit. Skew is within the specification's 0.6 ns at every corner
in every domain but ``rmii_ref`` at ss -40 C, which reaches 0.660 ns (0.333 ns at ss 100 C). ``core_clk`` has
0.558 ns at ss 100 C and 0.497 ns at ss -40 C, and no domain has more than 0.268 ns at tt 25 C and the fast
corners.

The 3.5 ns insertion limit is met at every corner by ``aon_clk`` and at tt 25 C and both fast corners by all four.
At both slow corners ``core_clk`` (4.582 and 5.205 ns at ss 100 C and ss -40 C), ``axi_clk`` (4.283 and 4.741 ns)
and ``rmii_ref`` (3.518 and 4.152 ns) miss it, and ``make clock-report`` fails on these six figures and on the
``rmii_ref`` skew. They are listed misses of the release, with their figures and causes in the pending list. Release
4.0 drops the double width and spacing that release 2.1's outline kept on its trunk nets, as the compact outline did
in release 3.0, so every domain comes out earlier at ss 100 C than release 3.0's layout (``core_clk`` 4.756,
``axi_clk`` 4.525, ``rmii_ref`` 3.793 ns, run meas1). The specification's clocking section gives the stage-by-stage
budget and the trees that were tried.

The distortion of ``core_clk`` that the block tolerates is the setup slack of its worst path between opposite
edges, timed with the 45% to 55% duty cycle in its uncertainty, plus that 5% of the period. Its worst corner is ss
-40 C, and on release 4.0's layout (``make duty-paths``) the path is the half-cycle read of the low address-table
macro (``dout1[25]`` into its read register) at both grades:

.. list-table:: Duty-cycle distortion of ``core_clk`` at the block's pin
   :header-rows: 1

   * - grade
     - required of the clock unit
     - slack at ss 100 C / ss -40 C
     - tolerated at ss -40 C
   * - 83.3 MHz (12.000 ns)
     - 45% to 55% (0.60 ns)
     - +1.815 / +1.327 ns
     - 1.93 ns, about 34% to 66%
   * - 75 MHz (13.333 ns)
     - 45% to 55% (0.67 ns)
     - +2.375 / +1.887 ns
     - 2.55 ns, about 31% to 69%

Release 3.0's layout tolerated 2.53 ns at 83.3 MHz at ss 100 C. The flow times these paths at 50%, and its power
recovery at the slow corners gave part of their slack back as smaller cells. Hold does not narrow the range,
because an opposite-edge hold check spans half a period.

In ``shift`` the four trees run from ``scan_clk``. Its mean insertion over the scan registers is 4.51 ns at ss
100 C, 5.15 ns at ss -40 C, 2.48 ns at tt 25 C and 1.64 and 1.68 ns at ff -40 C and ff 100 C, and no port register
lies more than 0.53 ns from that mean (ss -40 C; 0.35 ns at ss 100 C). ``rmii_ref`` and ``aon_clk`` reach that by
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
and scan ports. Setup is least at ss -40 C in every group but the RMII receive inputs in ``func``, which keep over
10.9 ns at every corner. In ``func`` the tightest holds are RMII transmit at ff -40 C (0.087 ns), the AXI inputs at
ff -40 C (0.125 ns) and RMII receive at ss -40 C (0.134 ns, against 0.455 ns at ss 100 C). At 83.3 MHz the tightest
setup is at the host inputs at ss -40 C (0.498 ns, 1.113 ns at ss 100 C). At 75 MHz the host inputs keep 1.791 ns,
and RMII transmit at ss -40 C is the tightest with 1.506 ns, the same at either grade. In ``shift`` the tightest
holds lie at ff 100 C: the PHY sideband inputs keep 0.065 ns, the scan inputs 0.100 ns, the AXI inputs 0.119 ns and
the RMII receive inputs 0.155 ns, the repair's margin less what extraction added.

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

Every hold buffer is classed by the hold path with the least slack through it, over both modes and the five
corners, each timed on its own extraction. Scan comes first, then I/O, macro, cross-domain and within-domain. Hold
does not depend on the grade, so the one repair serves both.

.. list-table:: Hold buffers, final layout (share of 744,602 um2 of standard-cell area without spares; limit 8%)
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share
     - needed in func / shift
   * - scan
     - 44
     - 199
     - 0.027%
     - 41 / 3 (all at ff -40 C)
   * - I/O
     - 98
     - 840
     - 0.113%
     - 70 / 28 (four in func at ss -40 C, the rest of func at ff -40 C, shift at ff 100 C)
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
     - 648
     - 4,600
     - 0.618%
     - 14 / 634 (all at ff -40 C but two in shift at ff 100 C)
   * - total
     - 790
     - 5,638
     - 0.757%
     - 125 / 665

Every buffer's least slack lies at a fast corner but four, delay cells on the RMII receive pins whose paths are
tightest in ``func`` at ss -40 C. The other 25 receive cells, three AXI input buffers and two within-domain buffers
bind in ``shift`` at ff 100 C, and the rest at ff -40 C. Most within-domain buffers sit on paths that are timed only
in ``shift``, where all four domains run from one ``scan_clk``; they also keep the capture cycle safe. The scan
class counts functional-mode paths into the flops' SCD pins too, because the scan flops check hold on SCD whatever
SCE holds.


Known risks, measured
---------------------

These figures come from ``make risk-report`` at 83.3 MHz on signoff13's build, at every corner, with the
constraints' derates (cells and nets 0.95 and 1.05, SRAM macros 0.90 and 1.10).

RMII receive and transmit
~~~~~~~~~~~~~~~~~~~~~~~~~

The 28 receive pins (``rmii_rxd``, ``rmii_crs_dv``, ``rmii_rx_er``) are timed against ``rmii_ref`` at the pin, so
the tree's insertion comes straight off their 3 ns minimum input delay. Their worst corner is ss -40 C in func,
where the ``rmii_ref`` tree slows more than the short path from the pin. Between the pins and their registers lie
28 ``buf_2`` and 29 ``dlygate4sd1_1``, one or two cells to a pin, which the ECO round sizes against both slow and
both fast corners. Without them the worst pin would miss hold by up to 0.46 ns at ss -40 C.

.. list-table:: RMII receive pins, func (ns)
   :header-rows: 1

   * - corner
     - ``rmii_ref`` at the pin registers (derated, late)
     - delay of the cells on a pin
     - slack less that delay
     - worst hold slack
     - worst setup slack
   * - ss 100 C
     - 3.35 to 3.55
     - 0.40 to 0.69
     - -0.06 to 0.23
     - 0.45
     - 11.77
   * - ss -40 C
     - 3.71 to 3.97
     - 0.44 to 0.72
     - -0.46 to -0.22
     - 0.13
     - 11.90
   * - tt 25 C
     - 1.81 to 1.92
     - 0.20 to 0.35
     - 1.30 to 1.44
     - 1.56
     - 11.26
   * - ff -40 C
     - 1.19 to 1.27
     - 0.12 to 0.23
     - 1.85 to 1.99
     - 2.01
     - 11.00
   * - ff 100 C
     - 1.24 to 1.31
     - 0.13 to 0.24
     - 1.82 to 1.96
     - 1.98
     - 11.04

In ``shift`` the receive pins are timed against ``scan_clk``, and their least hold is at the fast corners (0.155 ns
at ff 100 C, *Hold buffers*).

The transmit pins carry delay cells after their registers for the PHY's 2.5 ns hold, and the whole ``rmii_ref`` tree
counts against the PHY's 8 ns setup. Setup keeps 1.506 ns at ss -40 C, and hold 0.087 ns at ff -40 C (*Budgets
and port margins*). Neither depends on the grade.

Scan across four domains
~~~~~~~~~~~~~~~~~~~~~~~~

In shift a lockup latch holds each bit for half a ``scan_clk`` period, so the next domain sees at least 19.97 ns
of hold slack. The tightest check is the last flop of a domain into its own latch, 0.27 ns at ff -40 C. The
domain means of ``scan_clk`` lie within 0.16 ns of each other at ss 100 C, 0.45 ns at ss -40 C, 0.10 ns at tt
25 C and 0.07 and 0.04 ns at the fast corners.

.. list-table:: Domain steps in the chains (ns, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C)
   :header-rows: 1

   * - step
     - latches
     - least hold into the latch
     - least hold from the latch to the next domain
   * - ``rmii_ref`` to ``core_clk``
     - 14
     - 0.92 / 0.97 / 0.45 / 0.27 / 0.28
     - 20.24 / 20.00 / 20.01 / 19.98 / 19.97
   * - ``core_clk`` to ``axi_clk``
     - 2
     - 1.55 / 1.79 / 0.76 / 0.44 / 0.42
     - 20.30 / 20.24 / 20.09 / 20.04 / 20.01
   * - ``core_clk`` to ``aon_clk``
     - 1
     - 1.50 / 1.65 / 0.75 / 0.46 / 0.46
     - 21.19 / 21.12 / 20.57 / 20.35 / 20.34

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
     - worst corner and pin
     - slack
     - what the margin covers
   * - hold, into a macro
     - ff -40 C, link memory ``addr1[0]``
     - 0.317
     - a real hold time up to 0.261 ns (typical -0.056)
   * - hold, from a macro
     - ff -40 C, address table ``dout1[0]``
     - 5.742
     - any clock-to-output delay
   * - setup, into a macro
     - ss -40 C, buffer bank 1 ``din0[25]``
     - 0.879
     - a real setup time up to 0.982 ns (typical 0.103)
   * - setup, from a macro
     - ss -40 C, address table ``dout1[25]``
     - 1.327
     - a clock-to-output up to 1.739 ns, 4.6 times typical

The top should keep the macro derate, treat these figures as estimates, and not count on the 0.26 ns of hold or
0.88 ns of setup at the macro pins until slow and fast views of the macros exist. The cold corner is the one to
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
     - 1.878 / 0.879
     - 0.418 / 0.419
     - 0
   * - read address (``csb1``, ``addr1``)
     - 60
     - 1.970 / 0.906
     - 0.526 / 0.536
     - 0
   * - read data (``dout1`` to the read registers)
     - 192
     - 1.912 / 1.617
     - 5.793 / 5.808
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

Every group of release 4.0's layout is whole and free. ``make spare-table``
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

The figures below are those of the release run's power and IR-drop checks at both grades, on the sustained
workload's activity at tt 25 C, with ``make power-report`` putting the instances in classes and domains. They are
estimates. The SRAMs have typical views only, and their share holds the specification's 5 mW for each macro beside
what their Liberty states (2.2 mW over the nine). The activity comes from a run without cell delays, so glitch power
is left out. At 83.3 MHz the block takes 92.42 mW, over the grade's goal of at most 92.4 mW (release 3.0: 92.34 mW).
Closing setup and hold at ss -40 C costs the difference, and the miss is listed in the pending list. At 75 MHz the
block takes 89.24 mW, 34.7% below release 1.0's 136.7 mW, where the specification asks for at least 10%. The spare
and physical cells draw nothing, and the classes add up to the totals to within the rounding.

.. list-table:: Power by class on the workload at tt 25 C (mW, estimates)
   :header-rows: 1

   * - class
     - 75 MHz (13.333 ns)
     - 83.3 MHz (12.000 ns)
   * - clock trees, clock gates and clock muxes
     - 14.87
     - 16.07
   * - register clock pins
     - 22.85
     - 24.65
   * - register data
     - 1.14
     - 1.17
   * - SRAM
     - 47.20
     - 47.22
   * - combinational logic
     - 3.00
     - 3.13
   * - hold buffers and delay cells
     - 0.04
     - 0.04
   * - leakage
     - 0.14
     - 0.14
   * - total
     - 89.24
     - 92.42

.. list-table:: Clock and register clock-pin power by domain on the workload at tt 25 C (mW, estimates)
   :header-rows: 1

   * - domain
     - registers
     - behind a clock gate
     - tree and gates, 75 / 83.3 MHz
     - register clock pins, 75 / 83.3 MHz
   * - ``core_clk``
     - 9,465
     - 5,065
     - 10.30 / 11.43
     - 15.46 / 17.18
   * - ``axi_clk``
     - 413
     - 0
     - 0.57 / 0.64
     - 0.73 / 0.81
   * - ``rmii_ref``
     - 4,923
     - 2,021
     - 3.97 / 3.97
     - 6.64 / 6.64
   * - ``aon_clk``
     - 559
     - 0
     - 0.01 / 0.01
     - 0.03 / 0.03

The ``scan_clk`` muxes and balance buffers take 0.02 mW in function. The grade moves the ``core_clk`` and
``axi_clk`` shares and the logic, and the SRAM share hardly at all (47.20 and 47.22 mW), since most of it is the
specification's fixed 5 mW a macro.

The static drop, with ideal supplies at the ends of the met5 straps, is within the block's 1.5% on both rails:

.. list-table:: Static IR drop on the workload at tt 25 C (estimates)
   :header-rows: 1

   * - rail
     - 75 MHz
     - 83.3 MHz
   * - VDD
     - 0.311% (5.61 mV, at a buffer bank 1 macro)
     - 0.325% (5.84 mV, at a clock tree buffer at 1,573, 1,374 um)
   * - VSS
     - 0.296% (5.32 mV, at a buffer bank 0 macro)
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

The figures come from the compact build of the release run signoff13 (final DEF ``9011e989d539``): the clock
figures from ``make OUTLINE=compact clock-report``, the integration check figures and the pin and port-margin
tables from ``make OUTLINE=compact handoff``, and the other layout figures from ``risk-report``, ``hold-report``,
``duty-paths``, ``spare-table`` and ``power-report`` on the same build.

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

The early models give less input capacitance to long inputs in the same way. The largest effect is at
``host_rx_data[27]`` (0.092 of 0.109 pF at ss 100 C, 0.087 of 0.109 pF at ss -40 C), where the lumped load would
otherwise have given up to 0.039 and 0.042 ns more hold slack.

The integration check ran at all five corners at both grades and passed, and it rejected all three broken inputs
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

At 83.3 MHz the models are pessimistic by more than 14 ps at 41 checks at ss 100 C, 38 at ss -40 C, 18 at tt 25 C,
10 at ff -40 C and 7 at ff 100 C, the same at 75 MHz. Nearly all of them are on the host receive inputs
(``host_rx_data``, ``host_rx_keep``, ``host_rx_last``) and AXI write data, and four at ss 100 C are setup checks on
RMII transmit outputs. The largest setup pessimism is 0.063 ns at ``host_rx_data[27]`` at ss -40 C. Clock to output
falls from both slow corners (latest 9.229 and 10.002 ns at ss 100 C and ss -40 C) to tt 25 C (4.745 ns) and on to
both fast corners (3.130 and 3.224 ns at ff -40 C and ff 100 C), as the cross-corner check requires.

The check clocks its wrapper registers at the mean insertion below, which the hand-off session writes beside the
models. That session times the trees under the model constraints, which leave out the driving cells, and its means
lie 0.06 ns (ss 100 C), 0.07 ns (ss -40 C), 0.03 ns (tt 25 C) and 0.02 ns (both fast corners) below those of the
clock report under *Clock insertion* below.

.. list-table:: Wrapper registers at the mean insertion, integration check (ns)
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

.. list-table:: The failing runs at 83.3 MHz, compact outline (ns)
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
which are the same at both grades.

.. list-table:: Clock insertion of the compact outline at the register and SRAM clock pins (ns, least / mean / most, extracted, no derate)
   :header-rows: 1

   * - clock
     - ss 100 C
     - ss -40 C
     - tt 25 C
     - ff -40 C
     - ff 100 C
   * - ``core_clk``
     - 4.24 / 4.47 / 4.72
     - 4.90 / 5.19 / 5.57
     - 2.32 / 2.43 / 2.55
     - 1.52 / 1.60 / 1.67
     - 1.53 / 1.62 / 1.73
   * - ``axi_clk``
     - 4.46 / 4.50 / 4.52
     - 5.00 / 5.04 / 5.07
     - 2.44 / 2.46 / 2.47
     - 1.60 / 1.62 / 1.63
     - 1.65 / 1.67 / 1.68
   * - ``rmii_ref``
     - 2.90 / 3.11 / 3.23
     - 3.14 / 3.42 / 3.56
     - 1.57 / 1.69 / 1.74
     - 1.04 / 1.12 / 1.16
     - 1.09 / 1.17 / 1.20
   * - ``aon_clk``
     - 2.12 / 2.15 / 2.16
     - 2.37 / 2.40 / 2.42
     - 1.17 / 1.18 / 1.19
     - 0.78 / 0.79 / 0.80
     - 0.80 / 0.81 / 0.82

``aon_clk`` meets the 3.5 ns limit at every corner, and ``rmii_ref`` at every corner but ss -40 C, where it reaches
3.560 ns. ``core_clk`` and ``axi_clk`` miss it at both slow corners (4.723 and 4.519 ns at ss 100 C, 5.569 and
5.070 ns at ss -40 C). At ss 100 C ``core_clk`` stays no later than release 3.0's compact layout (4.742 ns), but
``axi_clk`` is 0.240 ns later than its 4.279 ns, which misses the compact outline's target. The ECO round's balance
buffer, which keeps ``core_clk`` against ``axi_clk`` within 0.3 ns at ss -40 C, makes ``axi_clk`` about 0.16 ns
later at ss 100 C. The means differ by 0.148 ns at most (ss -40 C). The ``core_clk`` skew is 0.665 ns at ss -40 C,
over the specification's 0.6 ns, and 0.487 ns at most at the other corners. ``make clock-report`` fails on the
insertion misses and the skew, and all of them are listed in the pending list. The worst path between opposite edges
of ``core_clk`` is the half-cycle read of buffer bank 2 (``dout1[16]`` of the high macro), with +0.742 ns at
ss -40 C at 83.3 MHz after the clock unit's 5%. The block tolerates about 39% to 61% there, less than release 2.1's
outline but still room over the clock unit's 45% to 55%.

Port margins
~~~~~~~~~~~~

The budgets are those of release 2.1. The margins of the compact layout are below.

.. include:: generated/esw_c_port_margins.rst

Hold buffer classes
~~~~~~~~~~~~~~~~~~~

.. list-table:: Hold buffers of the compact outline (share of 739,942 um2 of standard-cell area without spares; limit 8%)
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share
     - needed in func / shift
   * - scan
     - 282
     - 1,522
     - 0.206%
     - 264 / 18
   * - I/O
     - 164
     - 1,475
     - 0.199%
     - 81 / 83
   * - macro
     - 0
     - 0
     - 0
     -
   * - cross-domain
     - 3
     - 16
     - 0.002%
     - 3 / 0 (at ff 100 C)
   * - within-domain
     - 438
     - 3,676
     - 0.497%
     - 82 / 356
   * - total
     - 887
     - 6,689
     - 0.904%
     - 430 / 457

Every buffer's least slack lies at a fast corner but one, a delay cell on ``rmii_rxd[9]`` that is tightest in
``func`` at ss -40 C. The fast corners share the rest: 377 buffers bind in ``func`` and 416 in ``shift`` at
ff -40 C, 52 in ``func`` and 41 in ``shift`` at ff 100 C. Three buffers are cross-domain, on ``core_clk`` counter
reads into ``axi_clk`` register reads, and bind at ff 100 C. The receive pins carry 38 hold buffers on 26 of the 28
pins, against 29 on all 28 in release 2.1's outline. Their hold binds in ``shift`` at ff 100 C, where the tester's
budget follows ``core_clk``'s mean and the ``rmii_ref`` tree is padded on its ``scan_clk`` branch to that mean, so
the earlier compact tree helps them only in ``func``. The compact outline's target of no more receive hold buffers
than release 2.1's is therefore missed, and it is listed in the pending list.

Spare groups
~~~~~~~~~~~~

The compact layout holds 93 spare groups against release 2.1's 129, one to each tile of a 13 x 9 grid that no macro
covers, with the same cells, ties and names. They take 8,029 um2, and no logic cell lies more than 123 um in x or y
from a group's centre.

.. include:: generated/esw_c_spares.rst

Power
~~~~~

.. list-table:: Power by class at 83.3 MHz on the workload at tt 25 C (mW, estimates, ``make OUTLINE=compact power-report``)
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

At 75 MHz the compact outline takes 88.89 mW. The static drop is 0.28% at 75 MHz and 0.29% at 83.3 MHz on the worse
rail.

Figures that differ from release 2.1's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other figure of these notes that changes with the layout is listed here, from signoff13's reports on both
builds. The rest hold for both outlines.

.. list-table::
   :header-rows: 1

   * - section
     - statement
     - release 2.1's outline
     - compact outline
   * - *Clocks*
     - ``core_clk`` against ``axi_clk`` mean, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C
     - 0.126 / 0.285 / 0.066 / 0.038 / 0.019 ns
     - 0.028 / 0.148 / 0.025 / 0.022 / 0.048 ns
   * - *Clocks*
     - skew at most, ss 100 C / ss -40 C
     - 0.558 (``core_clk``) / 0.660 ns (``rmii_ref``)
     - 0.487 / 0.665 ns (``core_clk``)
   * - *Clocks*
     - domains that miss 3.5 ns at ss 100 C / ss -40 C
     - ``core_clk``, ``axi_clk``, ``rmii_ref`` at both
     - ``core_clk``, ``axi_clk`` / and ``rmii_ref``
   * - *Clocks*
     - worst opposite-edge path at ss -40 C, 83.3 / 75 MHz, and the distortion tolerated
     - address table, +1.327 / +1.887 ns; 1.93 / 2.55 ns
     - buffer bank 2, high macro, +0.742 / +1.302 ns; 1.34 / 1.97 ns (about 39% to 61% / 35% to 65%)
   * - *Clocks*, *Scan*
     - ``scan_clk`` domain means within, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C
     - 0.16 / 0.45 / 0.10 / 0.07 / 0.04 ns
     - 0.44 / 0.87 / 0.25 / 0.15 / 0.13 ns
   * - *Scan*
     - lockup latches
     - 17 (14 ``rmii_ref`` to ``core_clk``, 2 ``core_clk`` to ``axi_clk``, 1 ``core_clk`` to ``aon_clk``)
     - 14
   * - *Hold buffers*
     - share of the standard-cell area
     - 0.757%
     - 0.904%
   * - *RMII receive and transmit*
     - ``rmii_ref`` at the receive pin registers, ss 100 C / ss -40 C (derated, late)
     - 3.35 to 3.55 / 3.71 to 3.97 ns
     - 3.17 to 3.24 / 3.45 to 3.66 ns
   * - *RMII receive and transmit*
     - cells between receive pins and registers
     - 28 ``buf_2``, 29 ``dlygate4sd1_1``
     - 15 ``buf_2``, 13 ``clkbuf_1``, 38 ``dlygate4sd1_1``, up to two delay cells a pin
   * - *RMII receive and transmit*
     - receive func hold, ss 100 C / ss -40 C / tt 25 C / ff -40 C / ff 100 C
     - 0.45 / 0.13 / 1.56 / 2.01 / 1.98 ns
     - 0.42 / 0.09 / 1.53 / 2.00 / 1.97 ns
   * - *Typical-only SRAM views*
     - hold into a macro at ff -40 C (link memory ``addr1``)
     - 0.317 ns, a real hold time up to 0.261 ns
     - 0.167 ns, up to 0.111 ns
   * - *Typical-only SRAM views*
     - setup into / from a macro at ss -40 C
     - 0.879 / 1.327 ns
     - 0.461 / 0.742 ns (3.0 times typical)
   * - *Arbitration, steering and read data*
     - write, read address, read data: setup at ss -40 C, hold at ff -40 C
     - 0.879, 0.906, 1.617; 0.418, 0.526, 5.793 ns
     - 0.461, 0.472, 0.742; 0.485, 0.550, 5.810 ns
   * - *Spare cells*
     - groups, area
     - 129, 11,137 um2
     - 93, 8,029 um2
   * - *Power and IR drop*
     - total at 75 / 83.3 MHz
     - 89.24 / 92.42 mW
     - 88.89 / 92.09 mW
   * - *Power and IR drop*
     - static drop on the worse rail, 75 / 83.3 MHz
     - 0.311% / 0.325%
     - 0.28% / 0.29%

The port margins of both outlines at every corner are in their generated tables.
