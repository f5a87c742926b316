Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported the faults they could show. Rows R1 to R15 come from that
review and rows S1 to S5 from a second review of the plan. Rows T1 to T5 come from a review of the changes of
release 1.1 (clock gates of the SRAMs and registers, the shift balance on the ``scan_clk`` branch, spare cells and
the power targets). Rows G1 to G6, in the second table, come from a review of the 83.3 MHz speed grade of release
2.0. Each fix is in the specification (``doc/specification.rst``), the interface (``doc/interface.rst``) or, for G4,
the functional constraints.

A row is open until the test or run that covers it has passed. Bench runs are named by their ``+test=`` argument.
The status below is that of the RTL and layout of sign-off run signoff4 (runs/signoff4.rst): the twelve bench runs
pass in Verilator on the RTL and at gate level from random and all-ones starts, the eight unit benches pass, and
setup and hold pass in both modes at ss, tt and ff on the extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A maximum frame takes 24 cells, so eight frames in reception fill the 192-cell pool. One congested queue at its
       limit with every port receiving emptied the pool and cut frames for the idle host output. A stuck ``crs_dv``
       took a cell every 8 words until none was left.
     - serious
     - Frames cut at 1,522 bytes. Admission at the lookup result, and a refused frame stops taking cells. Queued
       cells capped per queue (48, and a quarter of the free cells) and in total (160). The last 32 cells kept for MAC frames, a MAC frame without a
       cell dropped whole, the host back-pressured. The specification derives what this guarantees and what it
       does not.
     - ``+test=stress``: maximum frames on every port and a jabber, only the stated drops, 192 free cells (spares
       counted) and 208 free descriptors after draining
     - closed: ``stress`` passes. With maximum frames everywhere 40 of 49 MAC frames are still dropped for lack of
       cells, which is one of the stated drops
   * - R2
     - A broadcast meets one full target queue. The plan either dropped it for the six other ports or queued it past
       the limit. A storm of small broadcasts used up the 208 descriptors and a live one was reused.
     - serious
     - Every target checked at once, each taking the frame only under its limits and with a free descriptor. Drops
       counted per target. The reference count is set before the first descriptor is visible.
     - ``+test=broadcast``: storm with one congested port, delivery to the others, drop counters and free
       descriptors after draining
     - closed: ``broadcast`` passes
   * - R3
     - A 64-byte frame for port 3 stays in its queue for about 40 ns during the 8 ms acknowledge window. The aon side
       samples once a microsecond and misses it about 96% of the time, so the PHY sleeps with traffic pending.
     - serious
     - A sticky pending flag per port in ``core_clk``, set by every enqueue and cleared only after the aon side has
       acknowledged it.
     - ``+test=sleep``: one minimum frame at a random point of the acknowledge window and of the request window,
       each giving an abort
     - closed: ``sleep`` passes
   * - R4
     - Ingress writes the link of cell 5 (word 1, byte 1) while egress reads word 1 for the link of cell 6. The
       macro returns undefined data, egress follows a wrong link and sends another frame's cell under a valid FCS.
     - serious
     - The link and descriptor scheduler compares word addresses and holds a read one cycle when it meets a write
       to the same word.
     - assertion in ``esw_queue_manager``, ``tb/unit/esw_frame_path_tb.sv`` and ``+test=forward`` with frames on
       neighbouring cells
     - closed: the frame path unit bench and ``forward`` pass
   * - R5
     - Counters on ``axi_clk`` miss a one-cycle core event launched between two AXI edges, so half the events are
       lost while timing passes.
     - serious
     - Counters in ``core_clk``, read over the timed core-to-axi path.
     - ``+test=forward`` with back-to-back frames on one port, and ``+test=registers``, counters against the frames
       sent
     - closed: ``forward`` and ``registers`` pass
   * - R6
     - ``rmii_rst_n`` pulses while egress 3 is at word 50 of 190. The FIFO flushes, egress goes on with words 51 to
       190, and the transmitter sends them as a frame with a fresh, valid FCS.
     - serious
     - A first-word flag in every FIFO entry. The flush is reported to egress, which abandons the frame, and the
       transmitter discards words up to the next first word after any reset.
     - ``+test=reset_rmii``: reset alone in mid-transmit, no partial frame leaves any port
     - closed: ``reset_rmii`` passes
   * - R7
     - A frame with a bad FCS, or a runt, reaches its second word and its damaged SA is learned, moving a station or
       evicting a good entry.
     - serious
     - DA read at the second word. The learning write is issued only for a frame committed at its last word.
     - ``+test=forward``: a bad-FCS frame whose SA is a station on another port, then traffic to that station still
       reaches its own port
     - closed: ``forward`` passes
   * - R8
     - Two 683-um buffer macros per row need 1,546 um against a 1,250-um east band, and three 480-um macros in a row
       need 1,639 um against an 850-um centre band. The bands added to 4,195 um in a 3,110-um core.
     - serious
     - New floorplan: the 256x32 macros stacked in a centre column against the north edge, the buffer stack of
       1,546 x 1,611 um in the east, host and AXI in a southeast block.
     - first floorplan run: macros legal, inside their regions, channels as stated
     - closed: macros legal and inside their regions in the floorplan check, and the present floorplan routes
       with 0 violations
   * - R9
     - The channel between two bank rows carries about 145 nets at its west end, against 88 met3 tracks in 60 um,
       with met1 taken by cells there.
     - serious
     - Channels of 100 um between bank rows (about 147 tracks), with soft blockages, and soft blockages in the
       centre column's channels. Write steering and read registers at the stack's west side. No guide region for
       the MACs, whose logic piled against its edge and overflowed global routing.
     - first global route: no overflow in the buffer channels
     - closed: global routing of the present floorplan has no gcell edge short of real tracks (43 tracks over
       the adjusted capacity on 40 edges), and detailed routing ends with 0 violations
   * - R10
     - The top bank row is over 4.3 mm from the clock entry. At 0.5 to 0.7 ns a millimetre the trunk alone takes
       insertion to 3.7 to 5 ns against the 3.5 ns limit.
     - serious
     - Insertion and skew judged at every corner, the tree budgeted stage by stage, a wide met4 and met3 trunk,
       clock gates at the leaves only, clock pins kept off the far corner, ``axi_clk`` built to match. The
       budget shows that a clock gate on the farthest branch still misses at ss (3.64 ns), so the buffer's read
       registers use a data enable and the far branch has no gate (3.17 ns estimated). The trees as built reach
       the SRAM pins at 4.23 to 4.43 ns at ss.
     - clock-tree report: insertion and skew per domain and corner, and the ``core_clk`` to ``axi_clk`` difference
     - open: insertion missed at ss in ``core_clk`` and ``axi_clk``. On the final layout of release 1.1,
       extracted at each corner (make clock-report), ``core_clk`` reaches 4.86 ns at ss, 2.61 ns at tt and 1.70 ns
       at ff against 3.5 ns; ``axi_clk`` 4.72 ns at ss; ``rmii_ref`` (3.46 ns) and ``aon_clk`` (2.34 ns) now meet
       it. Skew is 0.50 ns at most. In release 1.1 every SRAM clock pin is behind its own clock gate for power; the
       budget gives that branch 3.01 ns. Four other trees missed too (tree11 to tree14), and the specification's
       budget puts the floor near 3.9 ns before routing. Listed in signoff/pending
   * - R11
     - Binary-to-Gray pointers over 0 to 11 (depth 6) or 0 to 13 (depth 7) change three bits at the wrap, so a
       synchronizer can decode a wrong level.
     - minor
     - Pointers in the 4-bit reflected Gray code from index 8 - depth to 7 + depth, one bit per step and at the wrap
       for depths 4 to 8.
     - ``tb/unit/esw_async_fifo_tb.sv`` at depths 4 to 8, and the crossing check at the chosen depth
     - closed: the FIFO unit bench passes at depths 4 to 8
   * - R12
     - Nothing clears the address table. At power-up about a quarter of the entries read valid and static and never
       age out.
     - minor
     - A 256-cycle clear after every core reset, with every lookup a miss meanwhile. Static entries are lost on a
       core reset.
     - gate-level simulation from random and all-ones start states, and ``+test=reset_core`` with a frame in the
       first cycle after the reset
     - closed: ``reset_core`` passes, and every bench run passes at gate level from three random starts and from all
       ones (signoff4)
   * - R13
     - 13 ns in and 13 ns out leave nothing of the 26.666 ns AXI cycle for a path from an input to an output, and the
       host port's 6 and 5.3 ns leave 1.6 ns.
     - minor
     - Every host and AXI output comes from a register, and no path runs from an input port to an output port.
     - sign-off timing in ``func``, and the port budgets at the first placement
     - closed: sign-off timing passes setup and hold in both modes at every corner (signoff4)
   * - R14
     - The macros have typical timing views only, so the half-cycle read and macro hold at ff rest on them.
     - minor
     - Timed with a 10% derate and reported as estimates with the margin the typical view leaves (5.19 ns on the
       half-cycle read at ss).
     - sign-off timing at ss and ff, with the estimate stated in the run record
     - closed as an estimate: sign-off timing at ss and ff passes with the SRAM views' 10% derate; paths through
       the SRAMs rest on their typical view (signoff4)
   * - R15
     - The plan's text gave the sideband as two outputs and four inputs, its name list as three and three.
     - minor
     - Text corrected to three outputs and three inputs.
     - the port table of the interface, nothing to run
     - closed
   * - S1
     - The processor sends 13,000 bytes before ``last``. The frame is admitted and takes cells until none is free
       above the reserve, then cannot finish, and the host port hangs until a core reset. A 42-byte frame leaves a
       MAC as a 46-byte runt, and an 8-byte frame never starts a lookup.
     - serious
     - The host port ends frames over 1,518 bytes with a length error and discards the rest up to ``last``, drops
       frames under 14 bytes and pads the others to 60.
     - ``+test=host_frames``: 13,000, 1,519, 1,518, 60, 42, 14, 13 and 8-byte frames
     - closed: fixed; ``host_frames`` and the host port unit bench pass
   * - S2
     - ``core_rst_n`` falls just before a ``rmii_ref`` edge. A FIFO reset from both domains clears its line-side
       pointers asynchronously, and the transmitter, not reset, samples a mix of old and new values and can lock up.
       Cleared core registers feed running AXI logic the same way. Reset pins carry no budget, so this would sign
       off clean.
     - serious
     - Each reset synchronized in its own domain for assertion and release, so no register changes asynchronously
       to its clock; a domain leaves reset on the second edge of its clock after the pin rises. FIFOs reset from both sides through a flush handshake that clears a pointer only while the
       other side holds.
     - ``+test=reset_core``, ``reset_axi``, ``reset_rmii`` and ``reset_aon``, each alone in mid-traffic with an
       access in the first cycle after, the four-state reset simulation and the crossing check
     - closed: fixed; the four reset runs pass. The four-state reset simulation (make xcheck) passes
   * - S3
     - Aging reads entry 17, learning rewrites it a cycle later, and aging then writes back its stale copy and
       removes the station. A lookup that reads an entry in the cycle of an aging write gets undefined data, because
       only learning writes were forwarded.
     - serious
     - One update pipeline for learning, aging, static and clearing writes. Each read-modify-write is whole per
       entry, static entries are protected there, and every write is forwarded to a read of the same entry or the
       read is held.
     - assertion in ``esw_lookup`` that no read and write meet on one entry, and ``+test=forward`` with the
       shortest aging period and stations learned again while aged
     - closed: fixed; the lookup unit bench and ``forward`` pass
   * - S4
     - A core reset after 100 of 380 host words. After the reset the switch takes word 101 as a new frame, learns a
       false station and forwards the tail with a valid FCS. The other way, the processor joins the head of a cut
       frame to the next frame.
     - serious
     - ``host_rx_first`` and ``host_tx_first``. After a reset the switch discards words until a first word, and a
       first word without a preceding last tells either side to discard the partial frame.
     - ``+test=reset_core`` with host frames cut both ways, and ``+test=host_frames``
     - closed: fixed; ``reset_core`` (both seeds) and ``host_frames`` pass
   * - S5
     - A wake-map write is stored on the aon side when ``axi_rst_n`` pulses for 100 ns. The next write raises the
       request again before any ``aon_clk`` edge has seen it low, the old acknowledge answers OKAY, and the new map is
       lost.
     - serious
     - After an axi reset, accesses to aon registers are held until the reset has reached ``aon_clk``, cleared the
       handshake there and been acknowledged back. Wake maps are unchanged by an axi reset.
     - ``+test=reset_axi`` with a wake-map write in flight and a write in the first cycle after, then a forwarded
       wake checked against the new map
     - closed: fixed; ``reset_axi`` and the registers unit bench pass
   * - T1
     - The power section sets the 10% target and the area target but shows no figure of release 1.1, and the
       integration notes still give 137 mW as the power that the IR-drop figure was taken at.
     - serious
     - The lever table and the targets carry the measured power and area of the final layout; the integration notes
       give the release 1.1 power and drop.
     - make power-report on the sign-off's power run; sign-off power and ir checks
     - closed: fixed in the specification and the integration notes
   * - T2
     - The plan counted all 26.3 mW of ``core_clk`` clock pins as recoverable, though 20.7% of those registers were
       gated already, and called the host ingress staging word rarely loaded, while the host offers a word in
       every cycle.
     - minor
     - The power section speaks of the wide registers that load on few cycles, and the lever table gives the
       measured change of the register clock-pin class (26.35 to 15.46 mW on ``core_clk``).
     - make power-report on r12 and r18
     - closed: fixed in the specification
   * - T3
     - The clock-tree floor of the SRAM clock pin has no clock gate, though every macro now has one, and the text
       said that only the MAC FIFO entries were gated.
     - minor
     - The budget script takes a gated SRAM pin, and the table and text are regenerated: 3.01 ns at ss for that
       branch.
     - scripts/clock_budget.py, the floor table of the specification
     - closed: fixed
   * - T4
     - The shift balance is said to hold the domain means in shift within 0.15 ns of ``core_clk``, but on the
       routed layout ``aon_clk`` lies 0.46 ns before it, since only the clock-tree stage balances.
     - minor
     - The 0.15 ns is stated as the goal on placement estimates, and the routed spread (0.47 ns at ss) against the
       0.8 ns that the port registers may lie from the mean. Lockup latches keep every domain step's hold.
     - risk report (scan_clk into each domain, lockup latches); sign-off clocks check in shift
     - closed: text fixed; the spread passes
   * - T5
     - The plan gave the spare groups' reach as 220 um and 106 um, while the spare table of the same layout gives
       228 um and 126 um.
     - minor
     - The plan quotes the spare table's figures.
     - make spare-table
     - closed: fixed

The review of the speed grade had the requirements, the plan with its section on the grade, and the released
figures of release 1.2. Its rows were open until the run named had passed at 12 ns; the sign-off trial trial15 of
release 2.0's layout passed them all.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - G1
     - The host output budget at 12 ns was taken as 12 - 5.3 - 0.36 = 6.34 ns less the whole late-derated tree of
       about 4.9 ns, and an earlier tree tap for the host port registers was planned. The host budgets count from
       the tree's mean arrival, so the insertion cancels. The outputs keep about +3.07 ns and the inputs +0.63 ns
       (``host_tx_ready``). A tap 1 ns earlier would put those registers more than 1 ns from the latest
       ``core_clk`` sink, over the 0.6 ns skew limit, and outside their window around the ``scan_clk`` mean in
       shift.
     - serious
     - Margins restated as the port report's less 1.293 ns. The tree is kept, and ``host_tx_ready`` is named as
       the port path to watch.
     - ``make port-report`` at ss, tt and ff in ``func`` and ``shift`` at both grades, and the port and clock checks
       of the sign-off at 12 ns (``signoff/esw83.toml``)
     - closed: fixed (trial15)
   * - G2
     - The power limit scaled all of release 1.1's 88.72 mW by 13.333 / 12, to 98.6 mW. About 55.5 mW (the 45 mW of
       the SRAMs, the ``rmii_ref`` clock pins, tree and gates, ``aon_clk`` and leakage) does not move with the core
       clock, so a design whose core-clock energy per cycle had grown by 17% would still pass.
     - serious
     - Limit of 92.4 mW: the fixed part, and the ``core_clk`` and ``axi_clk`` share scaled by the clock.
     - goal ``power_mw`` in the grade's limits, and ``make power-report`` by class and domain on the power run of
       ``signoff/esw83.toml``
     - closed: fixed (trial15)
   * - G3
     - The throughput target was derived from the 3,367 Mb/s offered at 12 ns, which counts the MACs' preamble and
       gap. The bench never counts them, and what it can count at 12 ns is 3,345.5 Mb/s.
     - minor
     - Target derived on the bench's own ceiling, the same fraction as 3,000 of 3,078.8 Mb/s at 75 MHz: 3,260 Mb/s.
     - goal ``bench_ingress_mbps`` in the grade's limits, on ``+test=workload`` at 12 ns
     - closed: fixed (trial15)
   * - G4
     - The functional constraints bound the asynchronous crossings at the faster clock's period, written as 13.333
       and 26.666 ns. Reused at 83.3 MHz they would check these crossings 1.333 and 2.666 ns looser than their own
       rule.
     - minor
     - Every value of the functional constraints that follows a period is set by ``SPEED_GRADE``, 12.000 and
       24.000 ns at 83.3 MHz for the crossing bounds and the scan port bounds alike.
     - the functional constraints of both grades (``SPEED_GRADE`` = 75 and 83), and sign-off timing at 12 ns
     - closed: fixed (trial15)
   * - G5
     - The interface gave the aging times for the reset value at 75 MHz only (104.9 to 139.8 s). At 12 ns the same
       value gives 94.4 to 125.8 s.
     - minor
     - Every time that the interface counts in ``core_clk`` or ``axi_clk`` cycles is given for both grades.
     - the aging phase of ``+test=forward`` at 12 ns (``+period_ns=12.0``)
     - closed: fixed (trial15)
   * - G6
     - The plan said that AXI keeps its margins. It loses 2.59 ns (inputs 9.59 to about 7.0 ns, ``irq`` 10.67 to
       about 8.1 ns), which is still ample. The plan also named the paths likely to fail without their deficits.
     - minor
     - Wording fixed, and the deficits stated: worst setup -0.55 ns, SRAM clock-gate enables -0.76 ns, read address
       -0.40 ns, write steering -0.15 ns.
     - the first placement at 12 ns, with the worst paths by group (run record ``runs/grade1.rst``)
     - closed: fixed (trial15)

The review found sound the half-cycle SRAM read at 12 ns (about 2.66 ns left at ss), RMII on its own clock,
``core_clk`` to ``axi_clk`` at 12 and 24 ns (one core period of setup and a hold relationship of 0 ns), hold checks
that do not depend on the period, one layout for both grades with no multicycle path, the lookup latency with a
cycle added, the buffer and lookup bandwidth, IR drop and scan shift. It did not check the slacks of the
``core_clk`` to ``axi_clk`` paths and of the crossing bounds, clock-gate enables other than those of the SRAMs, the
duty cycle of ``core_clk``, or the timing, area and power of new RTL. The duty cycle has been timed since release
2.1 (run record ``runs/duty1.rst``).

The review of the compact derivative had the requirements, the plan with its section on release 3.0, and the
released figures of release 2.1. Its rows were open until the run named had passed on the compact outline's final
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - Two rows of three buffer macros put 161 to 225 nets into the channel between the rows, against 147 met3
       tracks in 100 um. Three rows of two take 1,570 of the 1,822 um height, so the three 256x32 macros must go
       west of the buffer, where a stacked column parts the MACs from the core logic, covers the buffer's channel
       mouths or splits the logic as in release 2.1.
     - serious
     - Three rows of two, the 256x32 macros in the north-west corner clear of the buffer's west face, and the
       aspect chosen from 1.3, 1.4 and 1.5 to 1 by a floorplan study in the same die area.
     - the specification's floorplan table of the compact outline, the floorplan study (run compact1: 99 tracks of
       overflow at 1.5:1), the floorplan check, and the layout and congestion pictures
     - closed: fixed (compact1, signoff11)
   * - C2
     - MACs along the whole west edge put MAC 6 1.8 to 2.05 mm from the corner, so ``rmii_ref`` stays near 3.65 to
       3.74 ns and the receive registers of ports 4 to 6 get their clock up to 0.45 ns later.
     - serious
     - One MAC block in the southwest, every ``rmii_ref`` sink within 1.35 mm, the tracks out of its east and north
       faces counted against the nets that leave it (830 signal nets).
     - ``make clock-report`` at ss, tt and ff (``rmii_ref`` 3.224 ns at ss), the risk report's receive pins, and the
       hold-buffer report by class
     - closed for ``rmii_ref``; the receive hold buffers stay above release 2.1's (run compact2)
   * - C3
     - Building the layout with the duty-cycle distortion moved ``core_clk`` 0.05 to 1.25 ns later in release 2.1's
       runs, which would break the ceiling of 4.756 ns.
     - serious
     - The layout is built at 50% as release 2.1's is, and sign-off, the checks and the hand-off time the
       distortion.
     - sign-off of both compact configurations and ``make duty-paths`` on the final layout (+1.640 ns at 83.3 MHz)
     - closed: fixed (signoff11)
   * - C4
     - The plan gave the IR-drop limit as 3%, where the specification gives the block half of it.
     - minor
     - The block's 1.5% in the plan and in the locked limits of both outlines.
     - the sign-off IR-drop check on both outlines (0.29% compact, 0.32% release 2.1's outline)
     - closed: fixed (signoff11)
   * - C5
     - With three rows of two, the band south of the buffer gives about 252 um of east edge, where the 187 east
       pins need about 468 um at 2.5 um.
     - minor
     - East pins run north along the buffer's east channel up to 510 um, counted in the floorplan table (69 of them
       beside the channel).
     - the pin table, the CI layout and floorplan checks, and global routing at the east edge
     - closed: fixed (signoff11)
   * - C6
     - The quoted die of 2,766 x 1,844 um is 5,100,504 um2, over its own 5,100,000 um2 limit.
     - minor
     - The study's outline at 1.5:1 is 2,764.60 x 1,841.44 um, 5,090,845 um2.
     - the sign-off's die-area goal
     - closed: fixed (signoff11)

The review found sound the utilization, the room for cells after macros and channels, the buffer channels with
three rows of two, the west and south pins, the reach of ``axi_clk`` and ``aon_clk``, the RMII output hold at ff,
power, the standard-cell area cap and IR drop. It did not check the congestion where the FIFO words leave the MAC
block, the write-steering timing, scan stitching, the spare grid, the hand-off models, or the met4 straps against
the macros' met4 edge pins; the runs named above have since covered all but the last, which DRC and LVS pass.

The review of the temperature range had the requirements, the whole plan with its section on release 4.0, the
released design's record and the kit's slow and fast libraries at both temperatures. It ran no timing on the
databases and compared the libraries' tables at equal slew and load. Its rows were open until the timing of both
outlines at the five corners (runs meas1 and temp1, and the release run signoff13) had covered them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - TR1
     - The plan compared the table centres of the two slow libraries, whose load axes differ, and expected paths 5 to
       8% slower at ss -40 C. At equal slew and load the median arc is 11.6% slower rising and sampled paths 14 to
       16%, so release 2.1's outline goes to about -0.9 ns at 83.3 MHz and the compact one to about -0.45 ns.
     - serious
     - Figures restated at equal slew and load (specification, *Temperature range*); both released databases timed
       at five corners before any change; repair at both slow corners, the RTL change of the 83.3 MHz grade as the
       fallback; both outlines get new masks.
     - meas1 (-1.299 and -0.932 ns measured); temp1; sign-off at five corners in signoff13
     - closed: fixed without the RTL change
   * - TR2
     - Clock buffers slow more at heavier loads, so the compact ``rmii_ref`` goes to 3.51 to 3.59 ns and the compact
       ``core_clk`` skew to 0.60 to 0.65 ns at ss -40 C; the ECO pads early SRAM pins only against ss 100 C.
     - serious
     - The ECO round reads the arrivals at every repair corner and sets its thresholds at the corner where the
       spread is widest, delaying early subtrees where both slow corners leave room.
     - make clock-report at five corners on both final layouts (meas1: 3.546 and 0.870 ns; signoff13)
     - open: compact ``rmii_ref`` insertion and ``core_clk`` skew at ss -40 C listed, and release 2.1's ``rmii_ref``
       skew at ss -40 C (0.660 ns)
   * - TR3
     - Release 2.1's receive pins keep +0.092 ns at ss 100 C against a tree of 3.53 to 3.74 ns; at -40 C the tree
       is 0.19 to 0.45 ns later and hold goes to -0.07 to -0.41 ns.
     - serious
     - Receive delay cells sized against every repair corner and counted in the I/O class; release 2.1's outline
       signed off again at both grades.
     - meas1 (-0.246 ns); hold report and sign-off hold at ss -40 C in signoff13
     - closed: fixed
   * - TR4
     - About half of the fast rising arcs are faster at ff 100 C than at ff -40 C, so today's thinnest holds can move.
     - minor
     - ff 100 C is a repair and sign-off corner for setup and hold.
     - meas1 (compact shift hold -0.003 ns at ff 100 C); sign-off hold at ff 100 C in signoff13
     - closed: fixed
   * - TR5
     - With both edges at equal load the half-cycle SRAM read gains about 0.1 ns at ss -40 C, not the 0.6 ns loss the
       plan's falling-edge rate gave.
     - minor
     - Stated in the plan.
     - make duty-paths at both slow corners (meas1: +1.548 and +1.425 ns at ss -40 C, 83.3 MHz; signoff13: +1.327
       and +0.742 ns)
     - closed
   * - TR6
     - Five corners take each configuration's timing from six sessions to ten, where release 3.0's run peaked at
       42.3 of 48 GB.
     - minor
     - The release run gives the order of its steps and the peak memory of each.
     - signoff13: both of release 2.1's runs together peaked at 48.1 GB and the 75 MHz routing check was killed for
       lack of memory; that run was repeated alone and passed
     - open: ``make signoff`` still starts both runs together

The review found sound the five corners and their roles in the limits files, +0.4 ns at 75 MHz at ss -40 C in
release 2.1's outline, and the receive pins' setup margin for more delay cells. The first of these did not hold:
release 2.1's outline missed by 0.006 ns at 75 MHz (meas1). Power at 83.3 MHz, which the review left 0.06 mW in
release 2.1's outline, is the target that the closure did not reach.

The review of release 4.1 had the requirements, the whole plan with its section on release 4.1, release 4.0's
records (signoff13, temp1, meas1), the constraints, the RTL and the kit's libraries. It ran no flow, so its figures
are estimates from the records and the Liberty tables. Its rows are covered by the measurement meas2, the tree runs
of clk1 and the release run signoff14.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - M1
     - Stages that all slow by one ratio scale skew by it: release 2.1's ``core_clk`` passes cold only because its
       early sinks slow more, and a compact tree of 0.57 ns hot would reach about 0.67 ns cold; the compact
       ``core_clk`` to ``axi_clk`` gap lands at 0.24 to 0.31 ns cold with ``axi_clk`` at 4.279 ns.
     - serious
     - A hot budget for each tree (skew within 0.50 ns, mean gap within 0.25 ns at ss 100 C), read with the tree
       stages at both slow corners (``make clock-stages``); the trees of the gated RTL rebuilt so that no stage is
       small for its load (clk1).
     - meas2 (the stages that spread each tree when cold); clk1; ``make clock-report`` at five corners in signoff14
     - closed for skew and the gap: 0.570 and 0.563 ns at ss -40 C, gap 0.243 and 0.130 ns; release 2.1's
       ``core_clk`` at 0.502 ns hot, 2 ps over the hot budget, and 0.570 ns cold
   * - M2
     - The compact ``axi_clk`` needs about 1.5 ns of padding to reach a 4.25 ns mean; light padding slows 3 to 5%
       when cold and reopens the gap, heavy padding tracks but costs about 0.05 mW.
     - minor
     - The padding stages are named with their cells and loads in the specification (*Clocks when cold*) and their
       power is in the power report.
     - clock report at both slow corners and the power report (clk1, signoff14)
     - open: with the gated RTL ``core_clk`` is about 0.35 ns later and ``axi_clk`` follows it, 4.986 ns at
       ss 100 C against release 3.0's 4.279 ns (listed)
   * - M3
     - The plan put an added ``core_clk`` register at about 2 uW; Liberty and release 1.1's gating give 4 uW at
       83.3 MHz, so fifty added registers take the whole 0.2 mW.
     - minor
     - About 4 uW a register (meas2 measured 3.94 uW for the clock pin alone); the registered grant stays out.
     - power report of the RTL change (53731af: 86.773 and 86.848 mW)
     - closed: the registered grant was not needed
   * - M4
     - The shift-mode receive hold is timed against the mean of all ``scan_clk`` registers, a third of them
       ``rmii_ref``, so moving the ``rmii_ref`` scan branch gains two thirds of the move and takes the rest from
       every other tester input; func at ss -40 C needs a cell on every compact pin anyway.
     - minor
     - The shift reference stated as the constraints define it (specification, *Clocks when cold*); the branch not
       moved.
     - ``make hold-report`` of the receive pins at five corners in both modes (signoff14)
     - open: the ECO round's one-cell-at-a-time rule was not changed in this release; 48 cells on 28 compact pins
       against 42 in release 2.1's outline (listed)
