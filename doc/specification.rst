Ethernet switch block: specification
====================================

The block is the zonal gateway's only Ethernet switch. It links seven 100BASE-T1 PHYs, each over RMII, and the
zone processor, over a 32-bit valid/ready host port, through a store-and-forward shared buffer. A sleep and wake
unit on the always-on clock runs the TC10 sleep handshake with each PHY and forwards wake events. An AXI4-Lite slave
holds the configuration, the wake maps and the port counters.

We build it in sky130 with the sky130_fd_sc_hd cells and nine sky130 SRAM macros. Releases 1.0 to 1.2 are a
75 MHz part. Release 2.0 cuts new masks, and one layout is signed off at two speed grades, 75 MHz and 83.3 MHz of
``core_clk`` (*The 83.3 MHz speed grade*). The plan counted about 38,000 standard cells; synthesis gives 44,473
(44,029 before the clock gates of release 4.1). It is one level, ``esw``, placed flat.

The RTL is frozen at commit cb94ec5, after the first whole sign-off run. A later change of the RTL needs a reason
from a report, a review or a failing test, and is recorded in the commit that makes it. Release 2.0 changes it only
for ``IRQ_TEST`` (*Release 1.2 ECO*). The 12 ns reports showed no path that placement and sizing could not close, so
no other change was called for (*Timing at 12 ns*).

This document is the plan of the block: what it does, how it is sized, and how it is placed, clocked, powered and
tested. Everything seen at the ports and registers, with the numbers that verification needs, is in
``doc/interface.rst``. The review of this plan is kept in ``doc/design_review.rst``, and the notes for the
top-level owner in ``doc/integration.rst``.

The plan's cell counts, delays and margins were estimates, taken from our first figures and the kit's Liberty
files. Synthesis, placement, clock trees, routing and the bench have run since. Where a run has measured a figure we
give it beside the estimate, and a figure with no run behind it is still marked as an estimate.


The design
----------

.. list-table:: Names used unchanged by the RTL, the constraints, the flow and sign-off
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``esw`` (one level, placed flat)
   * - modes
     - ``func``, ``shift``
   * - clocks (SDC name = port name)
     - ``core_clk``, ``axi_clk``, ``rmii_ref``, ``aon_clk``, ``scan_clk``
   * - resets, active low
     - ``core_rst_n``, ``axi_rst_n``, ``rmii_rst_n``, ``aon_rst_n``
   * - sizing parameter
     - ``MAC_FIFO_DEPTH`` = 4 (planned 6, allowed 4 to 8)
   * - package
     - ``esw_pkg`` (sizes, limits and the 72-bit ``frame_word_t``)

Ports 0 to 6 are the MACs and port 7 is the host port. Frames are stored and carried inside the switch without
their FCS. The MAC receiver checks and strips it, and the MAC transmitter appends a fresh one.

.. list-table:: Clock domains
   :header-rows: 1

   * - clock
     - period
     - source
     - logic
   * - ``core_clk``
     - 13.333 ns at 75 MHz, 12.000 ns at 83.3 MHz
     - chip clock unit
     - ingress, arbiters, buffer, lookup, queue manager, egress, host port, counters
   * - ``axi_clk``
     - 26.666 ns at 75 MHz, 24.000 ns at 83.3 MHz
     - same unit, ``core_clk`` divided by 2, rising edges aligned
     - AXI slave, register file, AXI half of the aon bridge
   * - ``rmii_ref``
     - 20 ns
     - board oscillator shared with the PHYs
     - MAC receive and transmit, line half of the MAC FIFOs
   * - ``aon_clk``
     - 1,000 ns
     - always-on oscillator, runs in vehicle sleep
     - sleep and wake unit, wake maps, aon half of the bridges
   * - ``scan_clk``
     - 40 ns
     - test controller
     - every register in ``shift``, through the domain clock muxes

Units
~~~~~

One module per file. SRAMs, clock gates, clock muxes and synchronizers are used only through their wrappers
(``esw_sram_512x32``, ``esw_sram_256x32``, ``esw_clock_gate``, ``esw_clock_mux``, ``esw_sync``,
``esw_reset_sync``).

.. list-table:: Units and cells: planned at ``MAC_FIFO_DEPTH`` = 6, measured at 4
   :header-rows: 1

   * - unit
     - clock
     - copies
     - job
     - planned each
     - planned
     - synthesized alone
   * - ``esw_rmii_rx``
     - rmii_ref
     - 7
     - pin registers, preamble and SFD, dibits to 64-bit words, CRC-32 and length checks, cut at 1,522 bytes
     - 600
     - 4,200
     - 4,256
   * - ``esw_rmii_tx``
     - rmii_ref
     - 7
     - words to dibits, preamble and SFD, FCS, inter-frame gap, registered ``tx_en`` and ``txd``
     - 500
     - 3,500
     - 2,912
   * - ``esw_async_fifo``
     - both
     - 14
     - ``MAC_FIFO_DEPTH`` entries of 72 bits, Gray pointers, gated entries, two-sided flush
     - 750
     - 10,500
     - 8,232
   * - ``esw_host_port``
     - core
     - 1
     - 32 to 64-bit packing in, 64 to 32 out, framing rules, padding
     - 500
     - 500
     - 949
   * - ``esw_ingress``
     - core
     - 8
     - cell allocation, buffer writes, header capture, lookup request, frame end
     - 550
     - 4,400
     - 6,152
   * - ``esw_write_arbiter``
     - core
     - 1
     - one 64-bit write per cycle, bank select and steering in the same cycle
     - 500
     - 500
     - 363
   * - ``esw_buffer``
     - core
     - 1
     - six 512x32 macros as three banks of 512 x 64 bits
     - 400
     - 400
     - 352
   * - ``esw_lookup``
     - core
     - 1
     - hash, DA lookup, learning, aging, static entries, clear after reset
     - 1,500
     - 1,500
     - 1,709
   * - ``esw_queue_manager``
     - core
     - 1
     - free-cell bitmap, links and descriptors, 16 queues, admission, reference counts, free engine
     - 3,000
     - 3,000
     - 10,006
   * - ``esw_read_arbiter``
     - core
     - 1
     - one 64-bit read per cycle
     - 300
     - 300
     - 103
   * - ``esw_egress``
     - core
     - 8
     - strict priority, cell walk, feed to the TX FIFO or the host port
     - 350
     - 2,800
     - 2,552
   * - ``esw_axi_slave``, ``esw_registers``, ``esw_aon_bridge``
     - axi, aon
     - 1
     - AXI4-Lite, register file, aon handshakes
     - 1,500
     - 1,500
     - 1,660
   * - ``esw_counters``
     - core
     - 1
     - 32 counters of 32 bits
     - 2,500
     - 2,500
     - 4,097
   * - ``esw_sleep_wake``
     - aon
     - 1
     - seven sleep supervisors, eight wake filters, forwarding pulses
     - 1,500
     - 1,500
     - 1,450
   * - ``esw_queue_status``, clock muxes, reset synchronizers
     - several
     - 1
     - pending flags and their handshake, four muxes, four synchronizers
     - 150
     - 150
     - 103

The plan summed to about 37,250 cells. The last column gives each unit synthesized on its own, all copies together,
at ``MAC_FIFO_DEPTH`` = 4. It sums to 44,896 cells; the block synthesized flat gives 45,343 cells, 15,342 of them
registers, so it is about 19% over the plan's 38,000. *Sizes and margins* says where the cells went and how the
depth was set.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - shared buffer
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um)
     - 6
     - three banks of 512 x 64 bits (bank = address[10:9]), 1,536 words, 192 cells of 8 words (64 bytes)
   * - links and descriptors
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.8 x 397.5 um)
     - 1
     - words 0 to 47 hold the 192 8-bit cell links, four to a word, written with the byte mask. Words 48 to 255
       hold 208 descriptors (first cell, length in bytes, next descriptor)
   * - address table
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - 256 entries of 64 bits, MAC[31:0] in one macro, MAC[47:32], port, age, static and valid in the other

Port 0 of every macro writes and port 1 reads. A macro registers its inputs on the rising edge and gives read data
after the falling edge. A register next to the macro captures it at the next rising edge, so a buffer read issued
in cycle t is on the shared read bus in cycle t+2.

A read and a write of one macro word in the same cycle give undefined data. We keep them apart in three ways:

- The address table takes every write (learning, aging, static command, clear) through one update pipeline, which
  forwards each write to a read of the same entry in flight, or holds that read.
- The link and descriptor scheduler compares word addresses and holds a read for one cycle when it meets a write to
  the same word, because four links share a word and a write carries only its own byte.
- A buffer cell returns to the free list only after its last read has been issued, so a write into a reused cell
  comes many cycles after that read.

The RTL asserts the first two rules at the macro ports.

Each macro is selected, and clocked, only in a cycle in which it is read or written:

.. list-table::
   :header-rows: 1

   * - macro
     - written when
     - read when
   * - buffer bank *b* (two macros)
     - the write arbiter grants an ingress word whose address has ``address[10:9]`` = *b*
     - the read arbiter grants an egress word read whose address has ``address[10:9]`` = *b*
   * - links and descriptors
     - the scheduler writes a link byte or a descriptor
     - the scheduler issues a descriptor, egress link or free link read
   * - address table (two macros)
     - the clear after reset, or the update pipeline writes a learned, aged or static entry
     - a lookup reaches its table stage without a forwarded write, or the update pipeline reads an entry

The macro's clock pins take the same energy on every edge whether the macro is selected or not, so each wrapper
clocks both ports through one ``esw_clock_gate`` whose enable is the read or write of that cycle. One gate serves
both ports because the macro checks a read against the write of the same cycle by the state that each port
registered at its last clock; a port that had stopped after a write would see that write again. In ``test_mode`` the
gate is open and both chip selects are off, so the macro pins stay timed in shift. On the bench workload the buffer
banks are written in 1.3 to 6.4% of cycles and read in 1.1 to 7.0%, the other macros in under 3%.


Normal operation
----------------

Receive
~~~~~~~

A MAC assembles a frame into 64-bit words in the ``rmii_ref`` domain and writes them into its receive FIFO with a
first-word flag. The FCS is checked and not written. The core side of each port (its ingress) takes a word, writes
it into the buffer through the write arbiter and, at the second word, when DA and SA are complete, requests a
lookup. The host port packs two 32-bit words into each 64-bit word and applies its framing rules (length limits,
padding to 60 bytes, first-word handling) before its ingress sees the frame.

A frame fills cells of 8 words. Each ingress holds one prefetched spare cell, which becomes the frame's first cell,
and takes the spare as the next cell at words 9, 17 and so on, writing the link from the previous cell.

Lookup and admission
~~~~~~~~~~~~~~~~~~~~

The address table is direct-mapped with 256 entries, indexed by the XOR of the six MAC bytes. A multicast or
broadcast DA, or a miss, floods the frame to every port with transmit enabled except the source. A hit sends it to
the entry's port, unless that is the source or its transmit is disabled, in which case the frame goes nowhere.

The lookup takes one request every 4 cycles, round-robin over the ports, and its result reaches the queue manager
within 8 cycles of the second word when no other request waits. The frame is admitted then, target by target:

- A target whose PHY is asleep (its supervisor in SLEEP) is refused.
- A target is accepted only while its queue holds fewer than ``QUEUE_CELL_LIMIT`` cells, fewer than a quarter of
  the free cells, rounded down, and fewer than ``QUEUE_DESC_LIMIT`` descriptors. All targets are checked at once.
- The frame is taken for the accepted targets only while all admitted frames together hold fewer than
  ``TOTAL_CELL_LIMIT`` cells and a free descriptor remains for each of them. Otherwise it is refused for all.
- Each refused target counts one transmit drop.

From admission on, every cell of the frame counts against each accepted queue. A frame that no target takes stops
taking cells and buffer writes, its remaining words are discarded as they arrive, and its cells are freed at its
last word. An admitted frame becomes visible in its queues at its last word, and only if it has no error. Its
reference count (the number of targets) is set before the first descriptor is visible. A frame with an error at its
last word is freed.

Queues and transmit
~~~~~~~~~~~~~~~~~~~

Each port has two queues, high and low, 16 in all, kept as linked lists of descriptors. A tagged frame (TPID
0x8100) with PCP of 4 or more goes to the high queue. Other frames go to the queue that ``PORT_PRIORITY`` sets for
their source port.

Egress takes one frame at a time, high queue first, walks its cells (fetching each next link ahead of time), reads
the buffer through the read arbiter when its output has room, and feeds the transmit FIFO or the host port. It
releases its reference at the end of the frame, and the free engine frees the cells when the count reaches zero.
The transmitter sends preamble, SFD, the frame and a fresh FCS, then at least 96 bit times of gap.

Learning and aging
~~~~~~~~~~~~~~~~~~

The SA, its hash and the source port are kept by the ingress, and the learning write is issued only for a frame
committed at its last word, so a damaged frame never moves a station. Learning does not overwrite a static entry.
When aging is enabled, one entry is visited every ``aging_period`` x 256 core cycles, and a visited entry that has
gone three visits without being learned again is removed. After a core reset the table is cleared in 256 cycles,
and every lookup meanwhile is a miss. The interface gives these times at both grades.

Sleep and wake
~~~~~~~~~~~~~~

The unit runs on ``aon_clk`` at 1 MHz, so every window is a cycle count. For each PHY it starts the 16 ms request
window on a command from the register file, starts the 8 ms acknowledge window when the partner's request
(``phy_lps_rx``) rises, aborts either window while frames are pending for that port, and reports sleep, failure and
abort as interrupts. Each of the eight wake inputs passes a filter that never accepts a pulse under 10 us and always
accepts one over 40 us, with an optional 10 ms filter, and an accepted wake is forwarded through the source's map as
a 50 us pulse. These follow *TC10 Sleep and Wake-Up: How It Works and Why It Fails*, sections "SLEEP_ACK,
SLEEP_REQUEST, SLEEP_SILENT, and what a failed handshake does", "WUP and WUR, the two wake commands" and "Wake
forwarding across a zone".

Frames pending for a port are seen through a sticky flag per port in ``core_clk``. It is set by every enqueue and
cleared only when the ``aon_clk`` side has acknowledged it through a handshake and the port's queues are empty, so a
64-byte frame that passes through a queue in three core cycles (40 ns at 75 MHz, 36 ns at 83.3 MHz) is still seen
by a unit that samples once a microsecond.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file is in ``axi_clk``. Core logic reads its configuration flops directly over timed paths, since
``core_clk`` and ``axi_clk`` are synchronous. The 32 port counters are in ``core_clk``, so that no one-cycle core
event is lost, and the AXI side reads them over the timed core-to-axi path. The wake maps and filter enables are
registers in the aon domain, written through the aon bridge's handshake.


Special cases
-------------

Errors and lengths
~~~~~~~~~~~~~~~~~~

- A MAC frame with a bad FCS, a length outside 64 to 1,522 bytes or ``rx_er`` is discarded at its last word and
  counted as a receive discard.
- A MAC frame longer than 1,522 bytes is ended there with a length error, and the receiver ignores the line until
  ``crs_dv`` falls. A stuck ``crs_dv`` (jabber) therefore holds at most one frame's cells and returns them.
- A host frame over 1,518 bytes is ended at byte 1,518 with a length error and the rest is discarded up to
  ``host_rx_last``, so a runaway frame from the processor can't hold more than 24 cells. A host frame under 14
  bytes is discarded, and one of 14 to 59 bytes is padded with zero bytes to 60, so no runt leaves a MAC.
- A frame that ends before its second word never looks up and is freed.

Partial frames
~~~~~~~~~~~~~~

The MAC FIFOs and the host port both carry a first-word flag. A first word while a frame is open ends the open
frame with an error, and words before any first word are discarded. On transmit, a frame that egress abandons ends
with the complement of its FCS on a MAC, or with ``host_tx_last`` and an empty keep on the host port. After any
reset or flush the transmitter waits for the next first word, so a frame is never sent without its head.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Each domain can be reset alone while the others run. In short:

- ``core_rst_n``: host port closed, queues, free list and table emptied, each MAC drops the frame it receives and
  aborts the one it sends, core registers answer SLVERR, counters clear, and the sleep unit sees no pending frames.
- ``axi_rst_n``: AXI channels closed, axi registers return to their reset values (every port forwards), wake maps
  and filter enables keep their values.
- ``rmii_rst_n``: MAC outputs low and inputs ignored, both sides of every MAC FIFO flushed, partial frames dropped
  in the core, and egress drains frames for the MACs without sending them. After it, a frame already on the line is
  ignored and one that starts in the first cycle is received.
- ``aon_rst_n``: every sleep request, abort and wake pulse ends, wake maps return to their defaults, aon registers
  answer SLVERR.

What each port does during each reset and in the first cycle after it is in ``doc/interface.rst``.

Limits of the sleep handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A frame enqueued less than about 3 us before the sleep unit sees ``phy_sleep`` is not seen in time. The PHY
  sleeps and the frame is sent to it and lost. The crossing takes that long, and the higher layer retries.
- Frames for a port whose supervisor is in SLEEP are refused at admission and counted as transmit drops. The
  core reads the supervisors' SLEEP states through a two-flop synchronizer. Frames already queued
  when the PHY goes to sleep are sent to it.
- Window lengths and filter thresholds are exact counts of ``aon_clk``, so their accuracy is the oscillator's (see
  *Sleep and wake timing margins* below).

Races
~~~~~

Wherever two requests meet on one address or resource, ``doc/interface.rst`` gives the outcome or states that the
order is free. The ones that shaped the design are the learning, aging and static writes against lookups of one
table entry, the link write and read of one macro word, a hardware set and a software clear of one interrupt bit,
and a sleep abort against a window expiry.


Sizes and margins
-----------------

Cell count and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan put the block at about 37,250 cells at ``MAC_FIFO_DEPTH`` = 6 and one step of depth at about 1,500 cells
over the fourteen FIFOs, so depth 6 or 7 would have come nearest 38,000. The first synthesis, at depth 6, gave 47,778
cells, 17,354 of them registers. The cells grow with the depth and nothing else changes with it, so the depth nearest
38,000 is the smallest allowed, and we set ``MAC_FIFO_DEPTH`` to 4. That synthesis gave 45,277 cells, and the present
RTL gives 45,343 (15,342 registers).

.. list-table:: One FIFO synthesized alone, and the fourteen, against depth (measured)
   :header-rows: 1

   * - ``MAC_FIFO_DEPTH``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - cells of one FIFO
     - 588
     - 748
     - 817
     - 975
     - 1,037
   * - fourteen FIFOs, above depth 4
     - 0
     - 2,240
     - 3,206
     - 5,418
     - 6,286

A step of depth costs between about 900 and 2,200 cells over the fourteen FIFOs, 1,570 on average, near the plan's
1,500, so the FIFOs are not where the plan went wrong. At depth 4 the block is still about 19% over the plan's 38,000. The unit table shows where:

- The queue manager alone is 10,006 cells against 3,000 planned. It holds two free bitmaps (192 cells and 208
  descriptors), each with a registered two-stage find-first, 192 reference counts of 3 bits with the selection of one
  by cell number, 16 queues with head, tail, descriptor and cell counters, and the admission that compares eight
  targets against those counters, the quarter share and the totals in one cycle. Its 2,103 registers alone are over
  two thirds of the plan's figure.
- The counters are 4,097 cells against 2,500: 32 counters of 32 bits with a registered carry between the halves, so
  each step fits the core cycle, and the read selection behind them.
- The ingresses are 769 cells each against 550, and the host port 949 against 500.
- The MACs, the lookup, egress, the register path and the sleep and wake unit are within about 20% of the plan. The
  FIFOs take 8,232 cells at depth 4, against 10,500 planned at depth 6.

We keep the count as it is. The core is sized from the netlist at 44% utilization, so the extra cells cost area: the
core is 3,169 x 2,113 um against the planned 3,110 x 2,070 um.

Throughput is the same at every depth from 4 to 8:

- Receive. A MAC writes one word every 32 ``rmii_ref`` cycles (640 ns). The ingress waits at most 8 cycles (107 ns
  at 75 MHz, 96 ns at 83.3 MHz) for a write grant and never for a cell while it holds its spare, so a receive FIFO
  holds at most two words.
- Transmit. The MAC takes one word every 640 ns. Egress refills within about 200 ns at 75 MHz and 180 ns at
  83.3 MHz (at most 8 cycles for a read grant, 2 cycles of read, 3 ``rmii_ref`` cycles across the FIFO), with the
  next link fetched ahead of the cell boundary. Depth 4 keeps three words (1.9 us) ahead of the line.
- Frame start. A descriptor read and the first buffer read take about 20 cycles (270 ns at 75 MHz, 240 ns at
  83.3 MHz), hidden behind the 96-bit gap and the preamble (1.6 us).

Buffer and lookup bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer takes one 64-bit write and one 64-bit read per core cycle, 4.8 Gb/s each way at 75 MHz and 5.3 Gb/s
at 83.3 MHz.

.. list-table:: Offered load, in 64-bit words per core cycle
   :header-rows: 1

   * - source
     - rate, 75 MHz
     - words per cycle, 75 MHz
     - rate, 83.3 MHz
     - words per cycle, 83.3 MHz
   * - seven MACs at 100 Mb/s
     - 0.7 Gb/s
     - 7 x 0.0208 = 0.146
     - 0.7 Gb/s
     - 7 x 0.0188 = 0.131
   * - host port, 32 bits per cycle
     - 2.4 Gb/s
     - 0.500
     - 2.67 Gb/s
     - 0.500
   * - total
     - 3.1 Gb/s
     - 0.646
     - 3.37 Gb/s
     - 0.631

The write and read ports are therefore busy at most 65% of cycles (63% at 83.3 MHz). Cell allocation (one per
cycle) is needed for 0.08 cells a cycle, and the link and descriptor macro sees about 0.1 writes and 0.2 reads a
cycle, at either grade.

The lookup resolves one frame every 4 cycles, 0.25 a cycle. The most it can be asked is 0.11 a cycle: the host port
at one minimum frame every 10 cycles and seven MACs at 148,800 minimum frames a second each (0.014 a cycle together
at 75 MHz, 0.0125 at 83.3 MHz). The host port takes a 14-byte frame's 4 words at one a cycle and then writes its 6
padding words one a cycle, so ``host_rx_ready`` is low 6 of every 10 cycles when the host sends only such frames. A
flooded frame's end also waits while the queue manager enqueues the one before, one or two cycles per target, which
gives 11 to 12.5 cycles a frame.

The sustained workload (the bench's ``+test=workload``) offers all eight ports at full rate:

- Each MAC sends 640-byte frames (636 bytes and the FCS) back to back with the 96-bit gap, alternately to the host
  and to the next MAC.
- The host offers a word in every cycle. Every twelfth frame is a control frame of 60 to 256 bytes to a station on
  one MAC after the other. The others are frames of 512 to 1,514 bytes to a second station learned on the host port,
  so the switch takes them in and filters them.

The host's large frames go to a station behind the host port rather than to the MACs. Seven MAC outputs carry at
most 700 Mb/s of the 2,400 Mb/s (2,666.7 Mb/s at 83.3 MHz) that the host offers, and large host frames queued for
them would hold most of the 192 cells and leave the MAC frames without cells. The control frames still load every
MAC output.

``FIGURE ingress_mbps`` counts the frame data the receive ports took in: the host bytes taken while
``host_rx_ready`` was high, and the bytes on the wire (FCS included) of MAC frames the switch took. The window is six
MAC frame periods (6 x 52.8 us) after 60 us of traffic, so every MAC adds whole frames. At full rate and 75 MHz that
is 2,400 Mb/s from the host and 7 x 100 x 640 / 660 = 679 Mb/s from the MACs, 3,079 Mb/s, against the target of
3,000. The figures at 83.3 MHz and that grade's target are derived under *The 83.3 MHz speed grade*.

.. list-table:: Sustained workload at 75 MHz, bench run on the RTL (measured)
   :header-rows: 1

   * - item
     - value
   * - host
     - 2,387.9 Mb/s, ``host_rx_ready`` low in 86 of 23,759 cycles (0.36%)
   * - MACs
     - 678.4 Mb/s, no frame lost
   * - host control frames refused at a MAC output
     - none
   * - ``FIGURE ingress_mbps``
     - 3,066.3

The margin over the target is 66 Mb/s. With the host's large frames sent to a MAC instead, as in the stress run
under *Cell budget and drop rules*, MAC frames are dropped for lack of cells.

Cell budget and drop rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Sizes from ``esw_pkg``
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``CELLS``
     - 192
     - cells of 8 words (64 bytes), 12,288 bytes
   * - ``MAX_FRAME_CELLS``
     - 24
     - a 1,514 or 1,518-byte frame stored without FCS is 190 words
   * - ``QUEUE_CELL_LIMIT``
     - 48
     - two maximum frames
   * - ``QUEUE_DESC_LIMIT``
     - 32
     - 32 frames, reached before the cell limit by frames of up to one cell
   * - ``TOTAL_CELL_LIMIT``
     - 160
     - cells held by admitted frames, each frame counted once, leaving 32 cells (the reserve) at that point
   * - ``MAC_RESERVE_CELLS``
     - 32
     - one maximum frame and one spare cell for each of the eight ports
   * - ``DESCRIPTORS``
     - 208
     - shared by the 16 queues (16 x 32 = 512 would be needed to fill every queue)

A 1,514-byte frame (the longest untagged frame without FCS) needs 189.25 words and a 1,518-byte frame 189.75
words. Both take 190 words, which is 23.75 cells, so 24 cells. A frame cut at 1,522 bytes also fits in 24 cells.
While a frame is in reception its ingress also holds the spare, so a port holds at most 25 cells.

Admission decides at the lookup result, once for every target of the frame, as the queue manager does it:

- A target is accepted only if its PHY is awake and its queue holds fewer than 48 cells (``QUEUE_CELL_LIMIT``),
  fewer than a quarter of the free cells, rounded down (its share), and fewer than 32 descriptors
  (``QUEUE_DESC_LIMIT``).
- The frame as a whole goes ahead only while admitted frames hold fewer than 160 cells (``TOTAL_CELL_LIMIT``) and
  at least as many descriptors are free as targets were accepted. Otherwise every target is refused. This is all or
  nothing per frame: we never take a frame for some targets because descriptors ran out for the others.
- A queue's cells are those of its admitted frames, counted as they join, so a frame in reception counts from its
  admission. The free cells of the share are those of the free list, without the spares the ports hold, taken one
  cycle earlier.

What these limits guarantee:

- No frame holds more than 24 cells, whatever the line or the processor does, and a jabber or a runaway host frame
  returns its cells at its end.
- A congested queue stops admitting at 48 cells, at a quarter of the free cells or at 32 descriptors. It can pass
  that point only by the frames admitted below it that are still arriving, at most 23 more cells each.
- The share binds before the 48-cell limit. A queue holding c cells leaves at most 184 - c cells free while the
  eight ports hold their spares, so it admits only while c is under 37 (under 38 with no spare held). With one
  source overloading one output, the queue holds at most about 36 + 24 = 60 cells, and about 124 stay for the other
  ports. Several congested queues share what is left: k equal queues stop admitting at 184k / (k + 4) cells
  together, 92 for four and 117 for seven. This answers the review's first case (R1), where one congested queue
  emptied the pool.
- Queues alone reach at most 147 cells (all sixteen at their share), so ``TOTAL_CELL_LIMIT`` binds only with many
  admitted frames still arriving. At 160 cells admission stops for every queue, and 32 cells are then outside
  admitted frames. We raised it from 120 because host traffic congesting the MAC queues then refused frames for idle
  outputs.
- The host never takes one of the last 32 free cells (counted without the spares). It is back-pressured
  (``host_rx_ready`` low) and never loses a frame for lack of cells. The 32 cells serve the MAC frames in progress.
- A MAC frame that finds no cell within 15 core cycles is dropped whole and counted as a receive discard of its
  port. No frame is truncated, and no part of a frame is ever sent.
- No descriptor is reused while live: admission reserves one per accepted target, and a frame is refused whole when
  fewer descriptors are free than it has accepted targets.
- When every queue is empty and no frame is in reception, the free list holds 184 cells and each of the eight
  ingresses one spare. ``STATUS`` counts the spares as free and shows 192 cells and 208 descriptors.

What they don't guarantee:

- Limits are checked at the second word, not at the end, so they don't reserve room for every frame in reception.
  A queue, and the admitted total, can pass their limits by 23 cells for each frame admitted below them and still
  arriving.
- Eight maximum frames in reception need 8 x 25 = 200 cells even with empty queues, more than the pool.
- The reserve covers one maximum MAC frame, not seven. Seven MACs that receive maximum frames in step need 168 cells
  towards the ends of their frames, and the frames that ask for a cell when none is free are dropped.
- The share shrinks as the pool empties. While frames in reception hold many cells, a queue is refused well under
  48 cells, and frames for it are dropped even though its output is idle.
- ``TOTAL_CELL_LIMIT`` and the descriptors are shared. While admitted frames hold 160 cells, frames for idle outputs
  are refused too, and 29 queued broadcasts (7 descriptors each) use up the descriptors of every queue. Such drops
  are counted per target.
- If the processor stops taking frames on ``host_tx``, frames for the host fill its two queues to their limits and
  are then refused. The pool keeps the rest.

When every port sends maximum frames, the pool can't hold them all, and only these drops may happen:

1. At admission, for each target whose queue is at 48 cells, at its share or at 32 descriptors, or whose PHY
   sleeps, and for every target of a frame when admitted frames hold 160 cells or descriptors run short. Each
   refused target counts in ``TX_DROPS`` of the target, and a frame with no accepted target in ``RX_DISCARDS`` of
   its source.
2. MAC frames that ask for a cell when none is free, dropped whole and counted in ``RX_DISCARDS`` of the source.

Host frames are never dropped for lack of cells, only delayed; a host frame refused at admission is taken at full
rate and discarded. Committed frames are always sent (unless their MAC is reset), and after the traffic stops and
the queues drain, ``STATUS`` shows 192 cells and 208 descriptors free again. The stress run checks exactly this: for
500 us every port sends 1,514-byte frames in step, MAC 0 to the host, MACs 1 to 6 alternately to the host and to
MAC 0, and the host to MAC 0.

.. list-table:: Maximum frames on every port for 500 us, bench run on the RTL (measured)
   :header-rows: 1

   * - frames
     - sent
     - forwarded
     - refused at admission
     - dropped for lack of a cell
   * - MAC 0 to the host
     - 7
     - 3
     - 0
     - 4
   * - MACs 1 to 6 to the host
     - 24
     - 6
     - 0
     - 18
   * - MACs 1 to 6 to MAC 0
     - 18
     - 0
     - 18
     - 0
   * - host to MAC 0
     - 78
     - 7
     - 71
     - 0

With the host's frames taken at full rate and MAC 0's queue at its share, most MAC frames find no cell towards their
ends, even those for the idle host output: 9 of 49 MAC frames got through. This is the third
weakness above, and the drops are the stated ones. The host output itself refused nothing.

Sleep and wake timing margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below take ``aon_clk`` at exactly 1 MHz. A synchronized input can gain or lose one sample at each edge
of a pulse.

- The wake filter accepts at 25 consecutive high samples. A pulse shorter than 23 us never gets there and one of 27
  us or more always does, so the thresholds of 10 us and 40 us hold with 13 us of margin each. They still hold for
  an ``aon_clk`` between 0.68 and 2.3 MHz.
- The forwarding pulse is 50 cycles, at least 40 us for an ``aon_clk`` up to 1.25 MHz.
- The long filter accepts at 10,000 samples, so no pulse shorter than 9,998 us is accepted, against the minimum of
  10 ms.
- The 8,000 and 16,000-cycle windows are as accurate as the oscillator. The 100BASE-T1 document expects 1% on its
  timers (*TC10 Sleep and Wake-Up: How It Works and Why It Fails*, section "The timing budget"), so ``aon_clk``
  must be within 1% for the windows to meet it.
- An accepted wake reaches the target pins about 28 us after the source pin rises (synchronizer, 25 samples,
  output register), far inside the forwarding budget of that section.


Clocks and resets
-----------------

Each domain clock passes an ``esw_clock_mux`` at the top, which selects ``scan_clk`` when ``test_mode`` is 1. The
constraints use 13.333 and 26.666 ns at 75 MHz and 12.000 and 24.000 ns at 83.3 MHz, so that the two synchronous
clocks stay exactly at 2:1 in the timer. Setup uncertainty is 3% of each period: 0.40 and 0.80 ns at 75 MHz, 0.36
and 0.72 ns at 83.3 MHz, and 0.60, 30 and 1.2 ns for ``rmii_ref``, ``aon_clk`` and ``scan_clk``. Hold uncertainty is
0.05 ns.

Wide registers that load on few cycles sit behind an ``esw_clock_gate`` whose enable is their load condition and
whose test enable is ``scan_en``:

.. list-table:: Clock gates of the RTL
   :header-rows: 1

   * - unit
     - gated group
     - enable
     - gates
     - bits
   * - MAC FIFOs
     - each FIFO entry
     - write of that entry
     - 56
     - 72 each
   * - counters
     - low and high half of each counter
     - its event, its carry
     - 64
     - 1,024
   * - ingress, each of eight
     - staging word and index, cell chain, both header halves, learned source address
     - the word's acceptance, its write at a cell boundary, its header word, the learning commit
     - 40
     - 2,056
   * - queue manager
     - end-of-frame record
     - an end grant
     - 1
     - 25
   * - queue manager, each of 16 queues
     - the queue's cell count, descriptor count, head and tail
     - an event of that queue: an admission, a joined cell, a completion, an abort, an enqueue or a dequeue
     - 16
     - 30 each
   * - queue manager, each group of eight cells
     - the reference counts of the eight cells
     - the end of a frame whose first cell is in the group, or a release of a cell of the group
     - 24
     - 24 each
   * - SRAM wrappers
     - the macro's clock pins
     - a read or write of that macro
     - 9
     - 9 macros

Of the 9,465 ``core_clk`` registers of the final netlist, 6,121 are behind a gate (5,065 in release 4.0 and 1,961
in release 1.0); of the 4,922 ``rmii_ref`` registers, 2,021 as before. The 40 gates of the queue manager's queue
records and reference counts came in release 4.1, where the register clock pins were the largest class of power
after the SRAMs: these 1,056 registers loaded on every cycle and changed on about one in a hundred (run meas2). On a
cycle without an event of its own a gated group's next value equals its present one, so a gate changes no value
that the function can show; a checker bound into the queue manager in the frame-path unit bench (``make
queue-gate-check``) compares each enable with the queue manager's events on every cycle and is seen to reject an
enable held open (``make queue-gate-mutants``). ``axi_clk`` and ``aon_clk`` registers load often or are few, and have none.

``core_clk`` and ``axi_clk`` are synchronous, and paths between them are timed single-cycle paths in both
directions. An axi signal that must act once in ``core_clk`` is a toggle, because an axi level lasts two core
cycles. Every other crossing goes through ``esw_sync`` (levels independent bit by bit, Gray pointers, handshakes) or
the asynchronous FIFO.

Resets:

- Each domain has its own active-low reset input. ``esw_reset_sync`` synchronizes both its assertion and its release
  with two flops in the domain clock, so a reset takes effect and ends on that domain's clock edges. A domain leaves
  reset on the second rising edge of its own clock after its pin rises, and enters it on the second after the pin
  falls. The domain clock must run for a reset to take effect.
- The synchronized reset drives the asynchronous reset pins of the domain's registers. No register changes state
  asynchronously to its own clock, which matters because core and axi registers share timed paths and every other
  crossing must see a reset only through a synchronizer.
- In ``test_mode`` the synchronizer is bypassed and the raw port drives the reset pins.
- The MAC receiver's pin registers have no reset and sample the line during reset too. The receiver leaves reset
  waiting for ``crs_dv`` low, so a frame already on the line is ignored and not counted, and a frame that starts in
  the first ``rmii_ref`` cycle after the domain leaves reset is received.

Each asynchronous FIFO is reset from both domains through a flush handshake. A side that is reset (or sees the other
side's flush request) raises its hold output and stops transferring. The request and acknowledge each pass an
``esw_sync``, a pointer is cleared only while the other side holds, and neither side transfers again until both have
cleared and the pointer synchronizers have settled. On the core side, hold tells the ingress to drop its partial
frame (receive FIFO) and egress to abandon its frame and drain (transmit FIFO).

The FIFO pointers count over 2 x ``MAC_FIFO_DEPTH`` values of the 4-bit reflected Gray code, from index 8 - depth to
7 + depth. That range is symmetric about the middle of the code, so one bit changes at every step and at the wrap
for every depth from 4 to 8.


Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

RMII is timed against the clock at the pin, because the PHYs share the board oscillator and see the same edge. The
host port and AXI are timed from the mean clock arrival at the block's registers, which the top level balances.

.. list-table:: Port budgets at ss, worked at 75 MHz (estimates for the internal delays)
   :header-rows: 1

   * - interface
     - budget
     - what is left inside the block
   * - RMII inputs
     - valid 3 ns min, 9 ns max after ``rmii_ref``
     - setup: about 12 ns of slack. Hold: 3.0 + 0.3 (pin to register) - insertion - 0.05, so the ``rmii_ref``
       insertion to the receive registers must stay below about 3.2 ns. With the planned 2.5 ns the slack is
       0.7 ns, and with the estimated 1.7 ns it is 1.5 ns. The tree of release 1.1 reaches them at 3.4 to 3.6 ns
       at ss with derates, so half of the receive pins take one small delay cell.
   * - RMII outputs
     - PHY needs 8 ns setup, 2.5 ns hold
     - outputs must change between 2.55 and 11.4 ns after the edge at the pin. At ff the path gives about 1.1 ns
       (insertion 0.75, clock to output 0.22, pin 0.1), so about 1.5 ns of delay cells go after the registers. At ss
       those cells cost about 4.4 ns and the path is about 7.1 ns, 4.3 ns inside the setup budget.
   * - host inputs
     - 6 ns after the clock
     - 13.333 - 6 - 0.4 - 0.3 (setup) = 6.6 ns for pin to register, about 6 ns of slack
   * - host outputs
     - 5.3 ns
     - 13.333 - 5.3 - 0.4 = 7.6 ns for clock to output and the pin path, about 6 ns of slack
   * - host input to output
     - 6 + 5.3 ns
     - 1.6 ns, less than the wiring in and out, so every host output comes from a register
   * - AXI inputs
     - 13 ns
     - 26.666 - 13 - 0.8 - 0.3 = 12.6 ns, about 12 ns of slack
   * - AXI outputs
     - 13 ns
     - 26.666 - 13 - 0.8 = 12.9 ns, about 11.7 ns of slack
   * - AXI input to output
     - 13 + 13 ns
     - -0.13 ns, so every AXI output comes from a register and no path runs from an input to an output
   * - scan
     - 12 ns each way against ``scan_clk``
     - 40 ns period, ample

At 83.3 MHz the same sums give 12 - 6 - 0.36 - 0.3 = 5.34 ns for the host inputs, 12 - 5.3 - 0.36 = 6.34 ns for the
host outputs, 24 - 13 - 0.72 - 0.3 = 9.98 ns and 24 - 13 - 0.72 = 10.28 ns for AXI, 0.34 ns from a host input to an
output and -2.72 ns from an AXI input to an output. Every host and AXI output therefore comes from a register at
both grades. The RMII and scan rows do not depend on the grade. The margins measured on the layout, and those
expected at 12 ns, are under *The 83.3 MHz speed grade*.

Host and AXI inputs have a minimum delay of 0 ns. A register whose clock arrives up to 0.3 ns after the mean needs
0.35 ns of input path at ff, so we expect a few hold buffers of the I/O class there. RMII input hold is worst at ss,
not ff, because the 3 ns outside is fixed while the tree is slowest at ss.

Paths between ``core_clk`` and ``axi_clk`` get one core period (13.333 ns, or 12.000 ns at 83.3 MHz), less the
uncertainty and the insertion difference. The two trees are balanced on their latest sinks, which the layouts hold
within 0.230 ns of each other at every corner (0.3 ns allowed, ``axi_clk`` the later at ss 100 C). Between a
register of one domain and one of the other the clocks can differ by more, by up to the difference of the latest
sinks plus the early domain's skew: 0.230 + 0.558 = 0.79 ns in release 2.1's outline and 0.230 + 0.626 = 0.86 ns in
the compact one, at ss. The sign-off timing takes each register's own arrival, so these budgets are
checked path by path. For hold, the difference plus 0.05 ns must be covered by the data path, and short
flop-to-flop paths take cross-domain hold buffers (8 cells in the compact outline, 1 in release 2.1's).

SRAM read and write margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have typical Liberty only (1.8 V, 25 C). We time them at every corner with that view and a 10% derate,
so every macro figure below is an estimate (R14).

The view's delay and constraint tables end at an input slew of 0.04 ns, and its address and mask pins carry a limit
of 0.04 ns that no cell of the kit drives over a macro's pin field. The run-time copy that the flow and sign-off
read holds those pins to the library's own default of 0.5 ns instead, and the flow repairs the address and mask
nets to it at every corner. Beyond 0.04 ns the view's setup and hold are constants, so these figures stay estimates
however fast the edge.

.. list-table:: Half-cycle read at ss (estimate, ns)
   :header-rows: 1

   * - item
     - 75 MHz
     - 83.3 MHz
   * - half period (50% duty cycle)
     - 6.667
     - 6.000
   * - ``dout1`` after the falling edge, typical view 0.38 to 0.53, derated
     - -0.58
     - -0.58
   * - wire to the read register next to the macro
     - -0.10
     - -0.10
   * - register setup at ss
     - -0.30
     - -0.30
   * - setup uncertainty
     - -0.40
     - -0.36
   * - duty-cycle distortion, 45% to 55% at the pin (5% of the period)
     - -0.67
     - -0.60
   * - skew between the macro clock pin and the register
     - -0.10
     - -0.10
   * - slack
     - 4.52
     - 3.96

The read fails only if the real macro at ss is about ten times slower after the falling edge than its typical view,
so we accept the estimate. The clock unit must hold ``core_clk`` between 45% and 55% duty cycle at the block's pin,
and the constraints give every pair of opposite edges of ``core_clk`` 5% of the period on top of the setup and hold
uncertainty, so each path from one edge to the other is timed against the shortest phase. The read is the main such
path, and the scan chains' lockup latches are the others. On release 2.0's layout, which release 2.1 keeps, the
read keeps +1.93 ns at 83.3 MHz and +2.49 ns at 75 MHz at ss with it (``make duty-paths``). The layout flow times
these paths at 50%, since the distortion gains it nothing and any change of its constraints redraws the layout
(run record ``runs/duty1.rst``). The plan put the
write steering path (arbiter, bank select, steering, macro setup of 0.11 ns derated) at about 9 of the 12.8 ns at ss
(11.5 ns at 83.3 MHz). On the layout of release 1.2 it keeps +1.14 ns at 75 MHz, which is not enough at 12 ns.
Hold at the macro inputs has no fast view at all, and the typical view gives -0.06 ns. We report macro hold at ff
as an estimate with the margin that view leaves.

Clock-tree budget
~~~~~~~~~~~~~~~~~

All clocks enter at the southwest corner. Measured on the placement by query, the farthest ``core_clk`` sink is the
port 1 clock pin of the east macro in the middle bank row, 4.64 mm from the entry (Manhattan); the farthest
registers lie within 3.5 mm, and since release 1.1 every SRAM clock pin and about half of the registers sit behind a
clock gate. ``axi_clk`` reaches 3.57 mm
(the southeast block), ``rmii_ref`` 3.18 mm (FIFO entries in the centre logic) and ``aon_clk`` 2.16 mm.

The floor below follows one path from the pin to the farthest sink through the fewest stages that the loads allow:
the pin buffer and the clock mux, ``clkbuf_16`` trunk buffers every 1.5 mm, a tap driving six branches within
400 um, a branch driving four clock gates, and a clock gate driving 24 registers. Delays and slews come from the ss
Liberty's tables at each stage's load. The wire is met4 at its default width and spacing, with the flow's 148 fF
and 157 ohm a millimetre, so a 1.5 mm hop adds 0.22 pF and about 0.02 ns of wire delay: the trunk costs about 0.35 ns a millimetre, almost all of it in
the buffers driving the wire. make rebuilds nothing here; the tables are regenerated with the command in the
comment above them.

..
   python3 scripts/clock_budget.py $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
   $FLOW_HOME/platforms/sky130hd/setRC.tcl --sink "core_clk register behind a clock gate:3500:gated"
   --sink "core_clk SRAM clock pin behind its clock gate:4640:gated_macro" --sink "core_clk register without a gate:3500"
   --sink "axi_clk register:3570" --sink "rmii_ref register behind a clock gate:3180:gated"
   --sink "aon_clk register:2160"

.. Generated by scripts/clock_budget.py from sky130_fd_sc_hd__ss_100C_1v60.lib and setRC.tcl; not edited by hand.

.. list-table:: core_clk register behind a clock gate, 3500 um from the corner, stage by stage at ss (ns)
   :header-rows: 1

   * - stage
     - cell
     - wire (um)
     - fanout
     - load (pF)
     - delay
     - slew
     - total
   * - pin buffer
     - clkbuf_16
     - 20
     - 1
     - 0.005
     - 0.211
     - 0.048
     - 0.211
   * - clock mux
     - mux2_2
     - 30
     - 2
     - 0.019
     - 0.382
     - 0.195
     - 0.593
   * - trunk 1 (1475 um)
     - clkbuf_16
     - 1475
     - 1
     - 0.226
     - 0.535
     - 0.363
     - 1.128
   * - trunk 2 (1475 um)
     - clkbuf_16
     - 1475
     - 1
     - 0.226
     - 0.606
     - 0.364
     - 1.734
   * - tap, local tree
     - clkbuf_16
     - 400
     - 6
     - 0.083
     - 0.429
     - 0.159
     - 2.163
   * - branch to clock gates
     - clkbuf_8
     - 150
     - 4
     - 0.038
     - 0.316
     - 0.130
     - 2.479
   * - clock gate, 24 registers
     - sdlclkp_4
     - 150
     - 24
     - 0.063
     - 0.520
     - 0.314
     - 3.000

.. list-table:: Floor of each domain's farthest sink at ss (ns)
   :header-rows: 1

   * - sink
     - distance (um)
     - stages
     - insertion
   * - core_clk register behind a clock gate
     - 3500
     - 7
     - 3.00
   * - core_clk SRAM clock pin behind its clock gate
     - 4640
     - 7
     - 3.01
   * - core_clk register without a gate
     - 3500
     - 6
     - 2.54
   * - axi_clk register
     - 3570
     - 7
     - 2.76
   * - rmii_ref register behind a clock gate
     - 3180
     - 7
     - 2.91
   * - aon_clk register
     - 2160
     - 6
     - 2.18

The stages that cost most are the clock gate (0.52 ns), the clock mux (0.38 ns) and each trunk hop (0.54 to
0.61 ns). The pin buffer and the mux are fixed, since every switching port takes a buffer and the test clock
enters through the mux. A single path therefore floors at about 3.0 ns at ss through a clock gate.

A real tree has to reach 9,483 ``core_clk`` sinks, not one. At the fanouts above, one tap serves about 576
registers, so ``core_clk`` needs about 17 taps and the trunk has to branch. Each branching stage that drives two to
four long wires costs 0.45 to 0.8 ns at ss, and two of them bring the floor to about 3.9 ns before routing, whose
extracted wires have added 0.3 to 0.5 ns on every tree we built. The 3.5 ns limit at ss is therefore out of reach
for ``core_clk`` with this library and outline. tt and ff meet it with a wide margin.

In ``shift`` all four trees run from ``scan_clk`` and the tester times the port registers against its mean, so those
registers have to lie within 0.8 ns of it (2% of the 40 ns period). The ``rmii_ref`` and ``aon_clk`` trees are
shorter than ``core_clk``'s, so each is delayed on its own ``scan_clk`` branch in front of its clock mux until its
mean arrival in shift at ss lies within 0.15 ns of ``core_clk``'s on placement estimates; the flow's ECO round after
routing does not balance them again, and on the routed layout the four means lie within 0.47 ns at ss. The
functional trees keep only what their own sinks need. In release 1.0 the ``aon_clk`` delay stood after the mux,
where it held the functional tree back too (3.92 ns at ss against 2.34 ns now). ``axi_clk`` is built to the
``core_clk`` mean when the tree is built, and the flow's ECO round pads it again on the routed, extracted wires,
where the two had drifted 0.39 ns apart at ss.

Measured trees
~~~~~~~~~~~~~~

Figures are from ``make clock-report`` on the final layout, each corner on its own extraction. Insertion is the
latest rising arrival at a register or SRAM clock pin without derates, and skew is the latest minus the earliest.

.. list-table:: Clock insertion and skew, final layout of release 2.0 (ns, measured, run trial15)
   :header-rows: 1

   * - clock
     - ss insertion
     - ss skew
     - tt insertion
     - tt skew
     - ff insertion
     - ff skew
   * - ``core_clk``
     - 4.76
     - 0.47
     - 2.59
     - 0.24
     - 1.71
     - 0.16
   * - ``axi_clk``
     - 4.53
     - 0.07
     - 2.47
     - 0.03
     - 1.63
     - 0.02
   * - ``rmii_ref``
     - 3.79
     - 0.46
     - 2.03
     - 0.24
     - 1.32
     - 0.15
   * - ``aon_clk``
     - 2.32
     - 0.02
     - 1.27
     - 0.01
     - 0.85
     - 0.01

The mean insertions of ``core_clk`` and ``axi_clk`` differ by 0.09 ns at ss, 0.04 ns at tt and 0.02 ns at ff,
against the 0.3 ns allowed. Skew stays within 0.6 ns in every domain at every corner. ``aon_clk`` meets 3.5 ns at
ss; ``core_clk``, ``axi_clk`` and ``rmii_ref`` miss it, and the miss stands in the pending list. Release 1.2 had
4.86, 4.72, 3.46 and 2.34 ns at ss with skews up to 0.50 ns, and release 1.0 4.79, 4.59, 4.87 and 3.92 ns.

Since release 2.0 the tree builder is given no skew bound (``-max_skew 0``), which it reads as no skew on purpose;
with the bound of 0.4 ns that served release 1.1 it now puts skew on purpose into the tree and keeps a reserve for
it, and ``core_clk`` came out at 5.36 ns with 0.71 ns of skew (run grade1). The skew is bounded after the tree by
``repair_clock_tree`` as before. ``rmii_ref`` is 0.33 ns later than in release 1.2. Its latest sinks are the
transmit halves of the MACs, which sit between the centre macro column and the buffer stack beside the egress,
2.2 mm from the pin, and not along the west edge with the receive halves. For release 2.1 we built the ``rmii_ref``
tree in its own call of the builder, with trees of our own and on placements that hold the MACs near their pins,
and none beat release 2.0's tree (run record ``runs/tree21.rst``). Bringing it within 3.5 ns needs the transmit
FIFOs and the egress west of the centre column. ``rmii_ref`` came down in release 1.1 because its tree no
longer copies the FIFO clock gates to its leaf clusters, and ``aon_clk`` because its shift balance moved to the
``scan_clk`` branch. ``core_clk`` holds 3,105 more registers behind clock gates than in 1.0; with the gates copied
to the leaf clusters as in 1.0 it came out at 5.95 ns (run r19), so the gates are left where placement puts them
(run xb).

The stock tree builder puts eleven to twelve stages between the corner and the registers behind clock gates: pin
buffer, mux, a root buffer, five or six levels of a binary tree, a leaf, the clock gate, and one or two buffers
behind the gate. In release 1.0 three other trees were built and routed, and each came out later (runs tree11 to
tree13). The two rows for release 1.1 are the tree with its gates copied to the leaf clusters and the one kept:

.. list-table:: Clock trees tried, ``core_clk`` at ss on the routed block (ns, measured)
   :header-rows: 1

   * - tree
     - stages to the latest sink
     - insertion
     - skew
   * - tree builder from the clock muxes, gates copied to the leaf clusters (release 1.0)
     - 11 to 12
     - 4.79
     - 0.39
   * - the same with the clock gates of release 1.1 (run r19)
     - 11 to 12
     - 5.95
     - 0.49
   * - tree builder, gates left where placement puts them (release 1.1, run xb)
     - 10 to 13
     - 4.86
     - 0.50
   * - trunk to 80 taps, tree builder below the taps, taps padded to the latest
     - 11
     - 5.28
     - 0.63
   * - whole tree laid out by the flow: trunk, taps, branches, leaves, gates as leaves
     - 9
     - 4.93
     - 0.75
   * - tree builder with clock gates copied to clusters of 16 registers
     - 12 to 15
     - 5.57
     - 0.63

The flow's own tree had the fewest stages, but its trunk and tap buffers drove four to six long wires each, at 0.6
to 0.8 ns a stage, and its taps were balanced only to the latest one. A fourth trial moved the buffer array against
the south edge, with the host and AXI block north of it (tree14). The farthest ``core_clk`` pin came 0.25 mm nearer,
but the ``axi_clk`` registers went 1.2 mm farther, the tree kept its depth, and every domain's insertion rose by
0.15 to 0.4 ns at the clock tree on placement, so it was not routed.

Temperature range
-----------------

The gateway sits in the vehicle, so the block must work from -40 C to 100 C. Up to release 3.0 we timed it at ss
100 C, tt 25 C and ff -40 C. At 1.60 V the kit's slow cells are slower cold than hot (temperature inversion), and
the released layouts were never timed at ss -40 C. From release 4.0 every configuration of both outlines is timed
at five corners, which the Makefile's corner table (``CORNERS``) hands to the flow, the checks and the hand-off.

.. list-table:: Corners of the temperature range
   :header-rows: 1

   * - corner
     - process, supply, temperature, extraction
     - what it is for
   * - ``ss_100C_1v60``
     - slow, 1.60 V, 100 C, maximum RC
     - setup and hold, the corner of every figure above
   * - ``ss_n40C_1v60``
     - slow, 1.60 V, -40 C, maximum RC
     - setup, since most arcs are slowest here, and hold of the receive pins
   * - ``tt_025C_1v80``
     - typical, 1.80 V, 25 C, nominal RC
     - hold, power, IR drop and the bench
   * - ``ff_n40C_1v95``
     - fast, 1.95 V, -40 C, minimum RC
     - hold
   * - ``ff_100C_1v95``
     - fast, 1.95 V, 100 C, minimum RC
     - hold, since about half of the arcs are fastest here

Setup and hold are checked at every corner in both modes with the 5% OCV. Wire resistance falls as the metal cools,
so maximum RC at -40 C is pessimistic, but it is the usual pairing and we keep it. The SRAMs keep their typical view
at every corner under the 10% derate (*SRAM read and write margins*), so every macro figure at the new corners is
an estimate.

Libraries at equal slew and load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The -40 C and 100 C libraries share their slew axes but not their load axes (at one index the cold load is 0.67 to
1.33 times the hot one, 0.85 on the median). We therefore interpolate both tables bilinearly at equal input slew and
load, each arc at the centre of the reference corner's table (ss 100 C, or ff -40 C for the fast pair). An input that
is not unate has a timing group for each sense, and the first one stands for the arc. make rebuilds nothing here,
and the tables are regenerated with the command in the comment above them.

..
   python3 scripts/corner_arcs.py
   $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{ss_100C_1v60,ss_n40C_1v60,ff_n40C_1v95,ff_100C_1v95}.lib

.. Generated by scripts/corner_arcs.py from sky130_fd_sc_hd__ss_100C_1v60.lib, sky130_fd_sc_hd__ss_n40C_1v60.lib,
   sky130_fd_sc_hd__ff_n40C_1v95.lib and sky130_fd_sc_hd__ff_100C_1v95.lib; not edited by hand.

.. list-table:: Cell delay of every arc, first corner against second, at the centre of the second's table
   :header-rows: 1

   * - corners and output edge
     - median change
     - 90th percentile
     - faster at the first corner
   * - ss -40 C against ss 100 C, rising
     - +11.6%
     - +36.8%
     - 238 of 1,274
   * - ss -40 C against ss 100 C, falling
     - +5.5%
     - +24.4%
     - 505 of 1,276
   * - ff 100 C against ff -40 C, rising
     - -0.7%
     - +7.2%
     - 679 of 1,274

.. list-table:: Cells at equal input slew and load, ss unless the row names ff (ns)
   :header-rows: 1

   * - cell and point
     - 100 C to -40 C
     - change at -40 C
   * - ``nand2_1`` A rising, 9 fF, 0.3 ns
     - 0.254 to 0.326
     - +28.2%
   * - ``nor2_1`` A rising, 9 fF, 0.3 ns
     - 0.384 to 0.515
     - +34.1%
   * - ``inv_1`` A rising, 9 fF, 0.3 ns
     - 0.228 to 0.294
     - +29.1%
   * - ``a21oi_1`` A1 rising, 9 fF, 0.3 ns
     - 0.444 to 0.595
     - +34.0%
   * - ``o21ai_0`` A1 rising, 9 fF, 0.3 ns
     - 0.618 to 0.754
     - +22.0%
   * - ``sdfxtp_1`` setup of D, 0.3 ns
     - 0.477 to 0.647
     - +35.6%
   * - ``sdfrtp_1`` setup of D, 0.3 ns
     - 0.697 to 1.036
     - +48.5%
   * - ``dfxtp_1`` setup of D, 0.3 ns
     - 0.302 to 0.409
     - +35.4%
   * - ``sdlclkp_4`` setup of GATE, 0.3 ns
     - 0.457 to 0.592
     - +29.6%
   * - ``clkbuf_16`` A rising, 0.04 pF, 0.2 ns
     - 0.310 to 0.326
     - +5.4%
   * - ``clkbuf_16`` A rising, 0.25 pF, 0.2 ns
     - 0.535 to 0.636
     - +18.9%
   * - ``clkbuf_8`` A rising, 0.25 pF, 0.2 ns
     - 0.721 to 0.899
     - +24.6%
   * - ``mux2_2`` A0 rising, 0.25 pF, 0.2 ns
     - 1.736 to 2.227
     - +28.3%
   * - ``sdlclkp_4`` CLK rising, 0.25 pF, 0.2 ns
     - 1.132 to 1.411
     - +24.6%
   * - ``dlygate4sd1_1`` rising, 5 fF, 0.1 ns
     - 0.407 to 0.431
     - +5.9%
   * - ``sdfxtp_1`` hold of D, clock 0.3 ns, data 0.1 ns
     - -0.140 to -0.092
     - +0.048 ns
   * - 12 common gates in turn, 30 fF each, slews carried
     - 9.662 to 11.115
     - +15.0%
   * - 22 common gates in turn, 15 fF each, slews carried
     - 9.909 to 11.271
     - +13.8%
   * - ``nand2_1`` A rising at ff, 5 fF, 0.1 ns
     - 0.063 to 0.074
     - +18.7%

Rising outputs slow about twice as much as falling ones, the common gates by 22 to 34% at 9 fF, and register setup
grows by 30 to 49%. A clock cell slows more the more it drives. Chains of the common gates about as long as the
worst setup path slow by 14 to 15%.

Budgets at -40 C
~~~~~~~~~~~~~~~~

Every figure here rests on the tables alone and is an estimate, to be replaced by those of *Measured at five
corners*. The clock floors are those of *Clock-tree budget* and *Clock reach*, for the same sinks, with each slow
library.

..
   scripts/clock_budget.py with the commands of Clock-tree budget and Clock reach, once as they stand and once with
   sky130_fd_sc_hd__ss_n40C_1v60.lib in place of sky130_fd_sc_hd__ss_100C_1v60.lib.

.. list-table:: Floor of each domain's farthest sink at ss, 100 C to -40 C (ns, estimates)
   :header-rows: 1

   * - sink
     - release 2.1's outline
     - compact outline
   * - ``core_clk`` register behind a clock gate
     - 3.00 to 3.43 (+14%)
     - 2.78 to 3.13 (+13%)
   * - ``core_clk`` SRAM clock pin behind its clock gate
     - 3.01 to 3.47 (+15%)
     - 2.81 to 3.20 (+14%)
   * - ``core_clk`` register without a gate
     - 2.54 to 2.95 (+16%)
     - 2.37 to 2.70 (+14%)
   * - ``axi_clk`` register
     - 2.76 to 3.17 (+15%)
     - 2.34 to 2.67 (+14%)
   * - ``rmii_ref`` register behind a clock gate
     - 2.91 to 3.30 (+13%)
     - 2.21 to 2.41 (+9%)
   * - ``aon_clk`` register
     - 2.18 to 2.44 (+12%)
     - 1.76 to 1.94 (+10%)

A floor grows by 13 to 16% where its trunk hops are over 1 mm long and drive 0.17 to 0.23 pF, and by 9 to 12% where
they are about 0.8 mm. We scale the trees measured at ss 100 C by the same rates. ``core_clk`` then goes from 4.74 to
4.76 ns to about 5.4 to 5.5 ns in both outlines and stays listed. The compact outline's ``rmii_ref`` goes from
3.224 ns to about 3.52 ns, over its 3.5 ns limit, so its tree must reach about 3.2 ns at ss 100 C, or ``rmii_ref``
at ss -40 C is listed with its figure and cause. Its ``core_clk`` skew (0.572 ns) grows too, because the early SRAM
clock pins hang on light branches that slow about 5% while the latest sinks lie behind loaded stages.

The RMII receive hold before delay cells is 3.0 + 0.3 (pin to register) - insertion - 0.05 (*Port budgets*). The
worst setup path takes about 11 of the 12 ns at 83.3 MHz and loses 14 to 15% of it, about 1.5 to 1.7 ns with its
register's setup. Its launching and capturing clocks share most of their tree and slow alike.

.. list-table:: Figures at ss, measured at 100 C and estimated at -40 C (ns)
   :header-rows: 1

   * - figure
     - release 2.1's outline, 100 C
     - -40 C
     - compact outline, 100 C
     - -40 C
   * - ``rmii_ref`` at the receive registers
     - 3.53 to 3.74
     - 4.00 to 4.24
     - 3.16 to 3.24
     - 3.45 to 3.53
   * - receive hold budget before delay cells
     - -0.28 to -0.49
     - -0.75 to -0.99
     - +0.01 to +0.09
     - -0.20 to -0.28
   * - worst receive hold with today's delay cells
     - +0.092
     - about -0.4
     - +0.39
     - about 0 to +0.1
   * - setup at 75 MHz
     - +1.955
     - about +0.25 to +0.45
     - +1.959
     - about +0.25 to +0.45
   * - setup at 83.3 MHz
     - +0.662
     - about -0.85 to -1.05
     - +1.109
     - about -0.4 to -0.6

Both layouts are therefore expected to fail setup at 83.3 MHz at ss -40 C, while 75 MHz keeps a small margin.

The receive registers (``sdfxtp_1``) need 0.3 to 0.5 ns more delay in front of them at ss -40 C. The delay cells
there gain only 0.02 ns each when cold, and the register's hold requirement grows by 0.05 ns. Every receive pin of
release 2.1's outline is therefore hold-bound at ss -40 C, and the delay cells must be sized against every corner.
They cost nothing that matters, since the receive pins keep more than 12 ns of setup.

At 1.95 V, 679 of 1,274 rising arcs are faster at 100 C than at -40 C (``nand2_1`` rising at 5 fF takes 0.063 ns at
100 C and 0.074 ns at -40 C). Today's thinnest holds (+0.031 ns in shift at ``rmii_rx_er[4]`` in the compact
outline, +0.071 ns in release 2.1's) can therefore move either way, so ``ff_100C_1v95`` is a hold corner of its own.

Measured at five corners
~~~~~~~~~~~~~~~~~~~~~~~~

Both released layouts were timed unchanged at the five corners (run meas1). The estimates held in kind and fell
short in size. At ss -40 C the worst setup at 83.3 MHz is -1.299 ns in release 2.1's outline and -0.932 ns in the
compact one, and even 75 MHz misses by 0.006 ns in release 2.1's, because the worst paths are chains of full adders
in the queue manager's counts and their launching registers sit up to 0.6 ns later on the tree than the capturing
ones. Release 2.1's receive pins miss hold by 0.246 ns (0.418 ns on the flow's extraction), the compact shift hold
at ``rmii_rx_er[4]`` misses by 0.003 ns at ff 100 C, and the scan enable trees exceed the 1.5 ns slew limit. The
trees slow by 13 to 20%, the compact ``rmii_ref`` reaches 3.546 ns, and the skew of release 2.1's ``rmii_ref`` and
of the compact ``core_clk`` reaches 0.90 and 0.87 ns, since branches of heavily loaded stages slow more than light
ones. The opposite-edge paths keep more than 1.4 ns.

From release 4.0 the flow's repair runs at both slow and both fast corners from global routing on, and the tree
step keeps release 2.1's two corners, whose repair on placement estimates at ss -40 C cost power that the 83.3 MHz
goal cannot pay (run temp1). Sizing closes setup and hold at every corner without an RTL change. What stays
open is listed under *Targets*.

Clocks when cold
~~~~~~~~~~~~~~~~

Release 4.1 reads each tree stage by stage at both slow corners (``make clock-stages``, run meas2). A stage's
cold-to-hot delay ratio follows its edges: stages that drive more than 0.2 pF, or take a slow edge from such a stage,
slow by 1.21 to 1.31 from ss 100 C to ss -40 C, and stages under 0.02 pF with fast edges by 1.00 to 1.10. A tree
whose branches differ in this spreads when cold, so each tree is built to a hot budget, skew within 0.50 ns and the
``core_clk`` to ``axi_clk`` mean gap within 0.25 ns at ss 100 C, and no stage is left small for its load:

- Release 2.1's outline resizes, after the tree is built, each clkbuf_4 that drives more than 0.05 pF and each
  clkbuf_8 over 0.12 pF on placement estimates (44 buffers in the release flow). Its ``core_clk`` skew is 0.502 ns
  hot and 0.570 ns cold: 2 ps over the hot budget and within 0.6 ns at every corner; ``rmii_ref`` 0.357 and
  0.369 ns.
- The compact outline builds its trees of clkbuf_8 and clkbuf_16 only: ``core_clk`` 0.417 ns hot and 0.563 ns
  cold.

``axi_clk`` reaches ``core_clk``'s mean through padding stages between its clock mux and its tree. In release 2.1's
outline these are the tree step's seven clkbuf_2 balance buffers: six at 0.002 pF (0.15 ns each at ss 100 C, ratio
0.98 to 0.99) and the last at 0.032 pF (0.33 ns, ratio 1.16). In the compact outline they are the ECO round's two
clkbuf_2 (0.004 and 0.008 pF, 0.18 and 0.22 ns, ratio 1.04 and 1.06) and the tree step's seven clkbuf_2: six at
0.003 pF (0.15 to 0.16 ns, ratio 0.99 to 1.01) and the last at 0.043 pF (0.47 ns, ratio 1.20). Light padding slows
less than the tree it follows, which is why the gap opens from 0.122 to 0.243 ns (release 2.1's outline) and from
0.091 to 0.130 ns (compact) between ss 100 C and ss -40 C; both stay within 0.3 ns. The padding's power is in the
power report's class of clock muxes and balance buffers.

Receive pins. In ``shift`` the constraints time the tester's inputs against the mean arrival of every ``scan_clk``
register (``at_mean_arrival scan_clk``), of which the ``rmii_ref`` registers are about a third; in ``func`` the
receive pins are timed against ``rmii_ref`` itself. The ECO round puts delay cells in front of each receive
register, one at a time (a large one while more than 0.6 ns is missing, else a small one), until every scene keeps
0.08 ns. In release 2.1's outline every pin binds in ``func`` at ss -40 C (0.078 ns least, the release flow); in
the compact outline the pins bind in ``func`` at ss -40 C or in ``shift`` at ff 100 C (0.050 ns least). The
``rmii_ref`` scan branch was not moved.

Floorplan
---------

The die is a rectangle of 1.5 to 1 at 44% utilization, counting cells and macros over the core. The estimated
0.56 mm2 of cells after scan and 2.28 mm2 of macros (6 x 0.2845 + 3 x 0.1907 mm2) give a core of about 6.45 mm2,
3,110 x 2,070 um. The outline is derived again from the netlist until it is frozen. The present netlist gives a core
of 3,169 x 2,113 um at 44%. The region table keeps the plan's coordinates, and our floorplan check scales them to the
built core.

The macros block met1 to met4, so signals route around them. Every macro has pins on all four edges (port 0 at its
lower left, port 1 at its upper right), so each needs a channel on every side.

.. list-table:: Regions (core coordinates, origin at the southwest corner)
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west band
     - 0 to 700
     - 0 to 2,070
     - the MACs and their FIFOs in the south, beside their pins, with no guide region, and the sleep and wake unit
       in the north, beside the sideband pins, in a guide region from y = 1,300 up
   * - centre column
     - 700 to 1,300
     - about 700 to 2,010
     - the three 256x32 macros stacked against the north edge (address table pair, then links and descriptors),
       480 um wide with 60-um channels under soft blockages
   * - centre logic
     - 1,300 to 1,560, and around the column
     - 0 to 2,070
     - ingress, lookup, queue manager, arbiters, egress, counters
   * - buffer
     - 1,560 to 3,110
     - about 460 to 2,070
     - three bank rows of two 512x32 macros, 1,546 x 1,611 um, with 60-um side channels, 100-um channels between
       rows and about 80 um above and below
   * - southeast block
     - 1,560 to 3,110
     - 0 to 460
     - host port, AXI slave and register file, beside their pins, in a guide region

The buffer's width is 2 x 683.1 + 3 x 60 = 1,546 um, and the centre column's height is 3 x 397.5 um with its
channels. As placed in the present core, the column runs from x 760 to 1,240 and y 738 to 2,053, and the buffer
from x 1,680 to 3,107 and y 601 to 2,053.

The column stands against the north edge rather than in the middle of the height: the MACs' FIFO words and the
buses of the centre logic then cross below it, where the first global route of a centred column found about 3,600
nets against 2,600 tracks. Soft blockages keep cells out of the column's channels, which carry the table and link
buses, as they do between the bank rows. The write steering and the read registers sit at the west side of the
buffer stack and at the channel mouths. The channels between bank rows carry about 145 nets each, and a 100-um
channel gives about 147 met3 tracks, against 88 in the 60 um of the first plan (R9).

Guide regions hold only the ``aon_clk`` registers (north of the west band) and the host port and ``axi_clk``
registers (the southeast block). The MACs had one in the south of the west band, and their logic piled against its
east edge, where the words of fourteen FIFOs leave for the core. Global routing wanted about six times the tracks
there and overflowed. Without it the MACs' pins still hold them near the west edge, and global routing of the
present floorplan has no gcell edge short of real tracks. The longer ``rmii_ref`` tree that follows is met by hold
buffers on the receive pins.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west, south part (within 700 um of the corner)
     - RMII: ``rmii_rxd``, ``rmii_crs_dv``, ``rmii_rx_er``, ``rmii_txd``, ``rmii_tx_en``
     - 49
   * - west, north part
     - PHY sideband: ``phy_sleep_req``, ``phy_sleep_abort``, ``phy_wake_fwd``, ``phy_lps_rx``, ``phy_sleep``,
       ``phy_wake``
     - 42
   * - east, south of the buffer
     - host port (80) and AXI4-Lite with ``irq`` (107)
     - 187
   * - south
     - ``wake_in``, ``wake_out``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 36
   * - southwest corner
     - the five clocks and four resets
     - 9

The 187 east pins fit in the 460 um south of the buffer at a pitch of about 2.5 um on met3. The RMII pins stay near
the corner so that the ``rmii_ref`` tree to the receive registers stays short.

Spare cells
~~~~~~~~~~~

A metal-only change needs gates close to the logic it patches. We place one spare group in each tile of a 15 x 10
grid over the core, so the tiles are about 211 um square and a patch finds a whole group within about half a tile.
The 21 tiles that lie wholly under macros and their halos get none, which leaves 129 groups.

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - names
     - why
   * - two ``inv_2``, two ``nand2_2``, two ``nor2_2``
     - ``spare_<row>_<column>_inv0`` ... ``nor1``
     - any small function, with drive for a few hundred um of new wire
   * - one ``mux2_2``
     - ``spare_<row>_<column>_mux0``
     - a changed select or a bypass
   * - one ``sdfrtp_1``
     - ``spare_<row>_<column>_flop0``
     - a register with reset, since most of the block's registers have one
   * - one ``buf_4``
     - ``spare_<row>_<column>_buf0``
     - a long wire or a slew repair
   * - one ``conb_1``
     - ``spare_<row>_<column>_tie``
     - holds every input: low on data, clock, select and scan pins, high on the flop's reset

The groups go in after the chains are stitched, so no chain reaches them, and are locked and ``dont_touch`` before
the last global placement, so neither placement nor repair moves or resizes them. Outputs are left open. The 1,290
cells take 11,137 um2, 1.5% of the standard-cell area, and count in it. No logic cell's centre lies more than
126 um in x or y, or 228 um in x plus y, from a group's centre (``make spare-table`` on the final layout). The
integration notes list the groups with their positions. Release 1.2 took eight of these cells (*Release 1.2 ECO*).
Release 2.0 keeps the same grid, and every group in it is free.

Power grid
~~~~~~~~~~

Straps run vertically on met4 and horizontally on met5, and the met5 straps cross each macro's met4 ring. Signals
route on met1 to met4. The met5 straps carry the current in from the block's east and west edges, so their
resistance sets the drop: at 3.2 um every 68 um it is about 7 mV at the middle of the core for 100 mW, an eighth
of the 3% limit. The met4 straps only feed the rails between two met5 straps and are kept sparse, since met4 also
carries signals.

.. list-table:: Grid figures
   :header-rows: 1

   * - item
     - value
   * - met1 rails
     - 0.48 um, along every row
   * - met4 straps
     - 1.6 um wide every 55.2 um, vertical
   * - met5 straps
     - 3.2 um wide every 68 um, horizontal, the block's power pins
   * - macro connection
     - met5 straps joined to each SRAM's met4 ring where they cross it
   * - worst static drop
     - 0.31% on VDD, 0.30% on VSS (5.6 mV) in release 1.1 (0.47% and 0.46% in 1.0), fed at both ends of every met5
       strap

IR drop
~~~~~~~

The block's limit is 1.5% per rail, 27 mV at 1.80 V and 24 mV at the slow corner's 1.60 V, taken separately for
VPWR and VGND: half of the 3% per rail that the gateway allows from its supply to every cell. The analysis counts 5 mW for each active SRAM. We count all nine as active, 45 mW or 25 mA at 1.8 V, because
the banks change every cycle and a static analysis has no time. The standard cells' power comes from the sustained
workload's activity.

In a hierarchy the limit is shared out between the levels, because their drops add. The block is one flat level
inside the gateway, so we give it half of the 3%, from its power pins to every cell, and leave the other half to
the top from its supply to the block's pins. The block measures 0.31% at release 1.1's 88.7 mW.

Floorplan of the compact outline
--------------------------------

Release 3.0's derivative is the same netlist in a smaller outline, built with ``make OUTLINE=compact``. The core is
2,744.36 x 1,819.68 um and the die 2,764.60 x 1,841.44 um (5,090,845 um2, a quarter less than the full outline),
1.5 to 1 at 58.8% utilization, counted as for the full outline (58.7% before release 4.1's clock gates). The floorplan follows the data flow. The MACs form
one block in the southwest beside the RMII pins, the three 256x32 macros stand in the north-west corner, and the
buffer keeps its three rows of two in the north-east. No macro stands between the MAC block and the core logic, and
none covers the buffer's west face, where the bank rows' channel mouths and the port-0 control pins are.

The floorplan's figures in this section were measured by query on the compact build's placement, whose DEF is
byte for byte that of the floorplan study's run fpA6. Placement releases the guide regions after global placement,
so the regions and their groups are read from the floorplan stage's DEF. ``scripts/floorplan_figures.tcl`` prints
the figures, and the tables below are taken from its report.

..
   PLACED_DEF=build/esw_c/place/esw.def FLOORPLAN_DEF=build/esw_c/floorplan/esw.def
   openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl
   with TECH_LEF, CELL_LEF and MACRO_LEFS as the Makefile exports them for OUTLINE=compact

Regions
~~~~~~~

.. list-table:: Regions of the compact outline (core coordinates, origin at the southwest corner)
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - MAC block
     - 0 to 900
     - 0 to 560
     - the seven MACs, receive and transmit halves with both sides of their FIFOs, and the logic that only they
       drive or that only drives them (15,623 instances), in a guide region
   * - aon band
     - 0 to 540
     - 560 to 893
     - the ``aon_clk`` registers, most of them in the sleep and wake unit, beside the sideband pins (2,034
       instances), in a guide region
   * - table macros
     - 60 to 1,079
     - 903 to 1,756
     - the address table pair down the west edge (``table_high`` against the north edge, ``table_low`` below it) and
       the link and descriptor macro east of ``table_high``, each 480 x 398 um
   * - core logic
     - 540 to 1,198
     - 0 to 1,820
     - ingress, lookup, queue manager, arbiters, egress and counters, east of the MAC block from x 900 and east of
       the link macro from x 1,079
   * - buffer
     - 1,258 to 2,685
     - 305 to 1,756
     - three bank rows of two 512x32 macros, 1,426 x 1,452 um
   * - southeast block
     - 1,198 to 2,744
     - 0 to 205
     - host port, AXI slave and register file beside the east pins (2,318 instances), in a guide region
   * - buffer west channel
     - 1,198 to 1,258
     - 305 to 1,756
     - the channel mouths, with the write steering and the read registers
   * - buffer row channels
     - 1,258 to 2,685
     - 721 to 822 and 1,239 to 1,340
     - 101 um each, under soft blockages from x 1,318 east
   * - buffer column channel
     - 1,941 to 2,001
     - 305 to 1,756
     - 60 um between the two columns, under a soft blockage
   * - buffer top channel
     - 1,258 to 2,685
     - 1,756 to 1,820
     - 63 um, under a soft blockage from x 1,318 east
   * - buffer east channel
     - 2,685 to 2,744
     - 305 to 1,820
     - 60 um (``BUFFER_EAST_CHANNEL``), where the east pins run north past the southeast block
   * - channel south of the buffer
     - 1,198 to 2,744
     - 205 to 305
     - 100 um between the southeast block and bank row 0
   * - table channels
     - 0 to 1,079
     - 903 to 1,820
     - 60 um on the west edge (x 0 to 60), 63 um on the north edge (y 1,756 to 1,820), and 58 to 60 um between the
       macros (x 540 to 599 and y 1,301 to 1,359, under soft blockages)

The three guide regions hold their groups through global placement and are then released, so that the port and
repair buffers can go where their nets need them. East of the MAC block the core logic has a strip 298 um wide up to
the buffer's west channel, and east of the link macro a strip 119 um wide.

Channels
~~~~~~~~

A channel's tracks are those of the signal layers that run along it and that no power strap or rail covers. We give
met1 apart, because the cells' pins take much of it where there are cells. A channel's nets are those on the macro
pins that face it and on the block pins beside it. Each of them runs only from its pin to the nearer mouth, so the
count is an upper bound on the nets at any one cross-section. For the MAC block we count the nets with pins both in
its group and outside it, by the side on which the outside pins lie.

..
   NETS LEAVING EACH GUIDE REGION and CHANNELS of scripts/floorplan_figures.tcl (command above).

.. list-table:: Track supply and nets of each channel
   :header-rows: 1

   * - channel
     - width (um)
     - tracks along it
     - met1 tracks
     - nets
   * - MAC block, east face
     - 560 long
     - 824 met3
     - 1,236
     - 288 (4 of them also north)
   * - MAC block, north face
     - 900 long
     - 1,957 met2, 914 met4
     -
     - 399 (4 of them also east)
   * - buffer row channel, banks 0 and 1
     - 101
     - 148 met3
     - 222
     - 211
   * - buffer row channel, banks 1 and 2
     - 101
     - 148 met3
     - 223
     - 213
   * - buffer column channel
     - 60
     - 131 met2, 62 met4
     -
     - 29
   * - buffer top channel
     - 63
     - 93 met3
     - 139
     - 142
   * - buffer east channel
     - 60
     - 130 met2, 61 met4
     -
     - 78 (69 east pins, 9 on macro pins)
   * - table west channel
     - 60
     - 130 met2, 58 met4
     -
     - 11
   * - table north channel
     - 63
     - 93 met3
     - 139
     - 148
   * - between ``table_high`` and the link macro
     - 60
     - 130 met2, 62 met4
     -
     - 13
   * - between the table pair
     - 58
     - 85 met3
     - 143
     - 108

Of the 830 signal nets that cross the MAC block's group, 284 leave through its east face, 395 through its north
face and 4 through both. The other 147 end at the RMII, clock, reset and scan pins on the west and south edges, or
at cells that placement put inside the block. The faces therefore need 687 tracks against the plan's estimate of
about 1,050 FIFO nets, and they give 824 met3 tracks on the east and 2,871 met2 and met4 tracks on the north. The
58 clock nets that cross the group are left to the tree.

The buffer's row and top channels carry more nets than they have met3 tracks, as in the full outline. Counted the
same way on release 2.1's placement, its row channels carry 210 and 213 nets and its top channel 143 against 149
and 89 met3 tracks, and that layout routes. The east channel carries the 69 east pins that lie north of the
buffer's bottom edge, with 130 met2 tracks for them. Global routing of the compact build leaves no gcell edge short
of real tracks (93 edges exceed the router's derated capacity by 99 tracks, and all of them have free tracks), and
detailed routing ends with no violation.

Pin sides
~~~~~~~~~

The pins keep the full outline's edges. The RMII pins end below the MAC block's north face and the sideband pins
lie beside the aon band. The pin placer sets neighbouring pins one track apart (0.68 um on met3, 0.46 um on met2)
in clusters with gaps between them, so the table gives both the nearest and the mean pitch over each group's span.

..
   PINS BY EDGE of scripts/floorplan_figures.tcl (command above), positions along each edge from the die's south or
   west end.

.. list-table:: Pin sides of the compact outline
   :header-rows: 1

   * - edge
     - pins
     - count
     - span (um)
     - pitch (um), nearest and mean
   * - west, south part (within 520 um of the corner)
     - RMII: ``rmii_rxd``, ``rmii_crs_dv``, ``rmii_rx_er``, ``rmii_txd``, ``rmii_tx_en``
     - 49
     - 227 to 520
     - 0.68, 6.09
   * - west, north part
     - PHY sideband: ``phy_sleep_req``, ``phy_sleep_abort``, ``phy_wake_fwd``, ``phy_lps_rx``, ``phy_sleep``,
       ``phy_wake``
     - 42
     - 600 to 797
     - 0.68, 4.81
   * - east, south of the buffer and along its east channel (up to 510 um from the south edge)
     - host port (80) and AXI4-Lite with ``irq`` (107)
     - 187
     - 20 to 510
     - 0.68, 2.63
   * - south
     - ``wake_in``, ``wake_out``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 36
     - 20 to 640
     - 0.46, 17.70
   * - southwest corner
     - the five clocks and four resets, on the west edge
     - 9
     - 94 to 100
     - 0.68, 0.68

Along whole edges the west edge holds 100 pins from 94 to 797 um (mean pitch 7.10 um), the east edge 187 pins from
20 to 510 um (2.63 um) and the south edge 36 pins from 20 to 640 um (17.70 um). The north edge has none. The buffer's
bottom edge lies 316 um from the die's south edge, so 118 of the east pins lie south of the buffer and 69 beside
the east channel.

Clock reach
~~~~~~~~~~~

All clocks still enter at the southwest corner, at 94 to 100 um up the west edge. Distances are Manhattan from each
clock's pin to the clock pins of the registers, latches and SRAMs that its tree reaches through the clock mux and
the clock gates.

..
   FARTHEST CLOCK SINKS of scripts/floorplan_figures.tcl (command above), and for the last column the same on
   release 2.1's placement (build/esw/place/esw.def and build/esw/floorplan/esw.def).

.. list-table:: Farthest sink of each domain from its clock pin (mm)
   :header-rows: 1

   * - domain
     - sink
     - farthest
     - where
     - full outline
   * - ``core_clk`` (9,485 sinks)
     - SRAM clock pin behind its clock gate
     - 3.92
     - port 1 of ``bank[2].low``, top row, east column
     - 4.64
   * - ``core_clk``
     - register without a gate
     - 2.85
     - host port, southeast block
     - 3.99
   * - ``core_clk``
     - register behind a clock gate
     - 2.72
     - scan lockup latch, southeast block
     - 2.86
   * - ``axi_clk`` (413 sinks)
     - register
     - 2.76
     - AXI slave, southeast block
     - 3.59
   * - ``rmii_ref`` (4,918 sinks)
     - register behind a clock gate
     - 1.35
     - scan lockup latch, north-east corner of the MAC block
     - 1.69
   * - ``rmii_ref``
     - register without a gate
     - 1.32
     - receive FIFO synchronizer, north-east corner of the MAC block
     - 2.93
   * - ``aon_clk`` (559 sinks)
     - register
     - 1.36
     - synchronizer, north-east corner of the aon band
     - 2.19

Every ``rmii_ref`` sink lies within 1.35 mm of the clock pin. By the same query, release 2.1's farthest ``rmii_ref``
register, in a transmit half beside the egress, lies 2.93 mm away. The farthest ``core_clk`` registers are now those
of the host port, and only SRAM clock pins lie farther than 2.9 mm.

The floor below repeats the full outline's stage-by-stage budget (*Clock-tree budget*) on these distances, with the
same stages, loads and wire. The highest floor is again that of the SRAM clock pins behind their clock gates, with
the gated registers 0.03 ns below it.

..
   python3 scripts/clock_budget.py $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
   $FLOW_HOME/platforms/sky130hd/setRC.tcl --sink "core_clk register behind a clock gate:2720:gated"
   --sink "core_clk SRAM clock pin behind its clock gate:3920:gated_macro" --sink "core_clk register without a gate:2850"
   --sink "axi_clk register:2760" --sink "rmii_ref register behind a clock gate:1350:gated"
   --sink "aon_clk register:1360"

.. Generated by scripts/clock_budget.py from sky130_fd_sc_hd__ss_100C_1v60.lib and setRC.tcl; not edited by hand.

.. list-table:: core_clk register behind a clock gate, 2720 um from the corner, stage by stage at ss (ns)
   :header-rows: 1

   * - stage
     - cell
     - wire (um)
     - fanout
     - load (pF)
     - delay
     - slew
     - total
   * - pin buffer
     - clkbuf_16
     - 20
     - 1
     - 0.005
     - 0.211
     - 0.048
     - 0.211
   * - clock mux
     - mux2_2
     - 30
     - 2
     - 0.019
     - 0.382
     - 0.195
     - 0.593
   * - trunk 1 (1085 um)
     - clkbuf_16
     - 1085
     - 1
     - 0.168
     - 0.463
     - 0.278
     - 1.056
   * - trunk 2 (1085 um)
     - clkbuf_16
     - 1085
     - 1
     - 0.168
     - 0.498
     - 0.278
     - 1.554
   * - tap, local tree
     - clkbuf_16
     - 400
     - 6
     - 0.083
     - 0.394
     - 0.158
     - 1.948
   * - branch to clock gates
     - clkbuf_8
     - 150
     - 4
     - 0.038
     - 0.316
     - 0.130
     - 2.264
   * - clock gate, 24 registers
     - sdlclkp_4
     - 150
     - 24
     - 0.063
     - 0.520
     - 0.314
     - 2.784

.. list-table:: Floor of each domain's farthest sink at ss (ns)
   :header-rows: 1

   * - sink
     - distance (um)
     - stages
     - insertion
   * - core_clk register behind a clock gate
     - 2720
     - 7
     - 2.78
   * - core_clk SRAM clock pin behind its clock gate
     - 3920
     - 7
     - 2.81
   * - core_clk register without a gate
     - 2850
     - 6
     - 2.37
   * - axi_clk register
     - 2760
     - 6
     - 2.34
   * - rmii_ref register behind a clock gate
     - 1350
     - 6
     - 2.21
   * - aon_clk register
     - 1360
     - 5
     - 1.76

The floor falls most for ``rmii_ref`` (2.21 against 2.91 ns), which loses a trunk stage, and least for
``core_clk`` (2.81 against 3.01 ns), whose farthest sinks are still the SRAM clock pins of the buffer's top row. The
branching and routing that the single path leaves out cost what they did in the full outline: 0.45 to 0.8 ns at ss
for each branching stage, and 0.3 to 0.5 ns of extracted wire on every tree we built.

- ``rmii_ref`` needs about nine taps for its 4,918 sinks, so one branching stage. With the wire this gives 2.96 to
  3.51 ns at ss, so 3.5 ns is within reach but only just.
- ``aon_clk`` needs one tap, so it stays below 2.3 ns.
- ``core_clk`` needs about 17 taps and two branching stages, which bring its floor to about 3.7 ns before routing.
  The 3.5 ns limit at ss is therefore still out of reach, and ``core_clk`` stays on the pending list with a floor
  of about 3.7 ns at ss.
- ``axi_clk`` is built to the ``core_clk`` mean, within 0.3 ns, so it follows ``core_clk`` onto the pending list
  although its own floor is 2.34 ns.

Power grid and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the full outline's (*Power grid*), with the same straps at the same pitches. Each met5 strap is 13%
shorter than in the full outline and carries about 15% more of the current, so the drop at the middle of the core
stays about where it was.

The spare groups keep their 211.3-um pitch, which ``flow/spares.tcl`` rounds to whole columns and rows of the core.

..
   POWER STRAPS and SPARE GRID of scripts/floorplan_figures.tcl (command above).

.. list-table:: Grid and spare figures of the compact outline
   :header-rows: 1

   * - item
     - value
   * - met4 straps
     - 1.6 um wide every 55.2 um, 50 for VDD and 50 for VSS
   * - met5 straps
     - 3.2 um wide every 68 um, 27 for VDD and 27 for VSS, the block's power pins at both ends
   * - spare grid
     - 13 columns by 9 rows, tiles of 211.1 x 202.2 um
   * - spare groups
     - 93, since 24 of the 117 tiles, under macros and their halos, have no room for one
   * - spare cells
     - 930, 8,029 um2


Power
-----

The sign-off's power check runs the bench's sustained workload (``+test=workload``, 720 us) on the final netlist,
with its extracted parasitics, in ``func`` at tt, and adds the specification's 5 mW for each SRAM. ``make
power-report`` reads that run's instance table and activity and breaks the total down by class: the clock network
of each domain (tree buffers with the wires and sink pins they drive, clock gates, muxes and balance buffers), the
clock pins of the registers, the registers' data, each SRAM, combinational logic, hold and delay cells, leakage and
the spare and physical cells. A register's clock-pin share is its power with its other pins held still, in an
OpenSTA session on the run's database, extraction and activity.

Where the power went in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-report`` on the sign-off output of run signoff6 (commit 39aa9d3) gives:

.. list-table:: Power of release 1.0 on the workload, tt (mW)
   :header-rows: 1

   * - class
     - mW
     - share
     - what it is made of
   * - SRAM
     - 78.49
     - 57.4%
     - 45.00 fixed (nine macros at 5 mW) and 33.49 of Liberty clock-pin power, the same on every edge; the macros
       are read or written in 0.5 to 7.0% of cycles but clocked in all of them
   * - register clock pins
     - 33.73
     - 24.7%
     - ``core_clk`` 26.33, ``rmii_ref`` 6.64, ``axi_clk`` 0.72; 20.7% of ``core_clk`` registers behind a clock gate
   * - clock network
     - 20.07
     - 14.7%
     - ``core_clk`` tree 14.42 and gates 0.39, ``rmii_ref`` tree 4.49 and gates 0.22, ``axi_clk`` 0.52
   * - combinational logic
     - 2.95
     - 2.2%
     - gates 0.76, buffers and inverters 2.19
   * - register data
     - 1.17
     - 0.9%
     -
   * - hold and delay cells
     - 0.19
     - 0.1%
     - 3,170 cells
   * - leakage
     - 0.14
     - 0.1%
     -
   * - total
     - 136.73
     -
     -

The recovery we set per class follows from it. The fixed 45 mW of the SRAMs stays, whatever the design does. Their
33.5 mW of clock-pin power can nearly all go, since a macro that is neither read nor written needs no clock edge.
The register clock pins and the tree that drives them follow how many registers are clocked in a cycle: of the
26.3 mW on ``core_clk`` clock pins, the part on wide registers that load on few cycles (ingress staging, cell chain,
headers and learned address, the counters, the queue end record) can go behind gates. Combinational logic, data, hold cells and leakage add up to under 4.5 mW, so sizing there is an
area lever rather than a power one.

Targets: power on the same workload and corner at least 10% below 136.7 mW, so at most 123.0 mW; standard-cell area,
spare cells included, no larger than release 1.0's 751,267 um2.

Levers
~~~~~~

Each lever was judged at placement or at the clock tree and then routed; the figures are ``make power-report`` on
the sign-off's power run of each layout and the standard-cell area that the placement check reports (spares
included), at the runs named (records in ``runs/``).

.. list-table:: Power and area levers (power on the workload at tt)
   :header-rows: 1

   * - lever
     - runs
     - power
     - area
     - kept
   * - SRAM macros clocked only in a cycle that reads or writes them
     - signoff6 to r12
     - SRAM class 78.49 to 47.20 mW (Liberty part 33.49 to 2.20)
     - nine clock gates, about 200 um2
     - yes
   * - clock gates in the RTL for wide registers that load on few cycles (table under *Clocks and resets*)
     - r12 to r18
     - register clock pins 33.74 to 22.85 mW (``core_clk`` 26.35 to 15.46)
     - 13,676 um2 less after synthesis, the enable multiplexers gone
     - yes
   * - clock gates left where placement puts them instead of copied to the leaf clusters (a leaner tree)
     - r18 to trial12
     - clock network 18.32 to 14.50 mW
     - clock gates 18,145 to 3,352 um2
     - yes
   * - hold repair only at ends that miss the margin; RMII receive pins repaired to their worst corner alone
     - r11 and r12 to trial12
     - hold and delay cells 0.16 to 0.04 mW
     - hold buffers 23,339 to 5,654 um2
     - yes
   * - sizing with the setup slack (``repair_timing -recover_power``)
     - r12 to r13
     - not measured; combinational and data classes hold under 4 mW
     - 2,899 um2 less, setup at ss 0.24 ns lower
     - no
   * - clock buffers without ``clkbuf_4`` (xa, xc), judged at the tree
     - r19 to xa and xc
     - not routed
     - 
     - no: ``core_clk`` 0.46 ns later at ss than without

.. list-table:: Power of release 1.1 on the workload, tt (mW, trial12, the layout of the release)
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - SRAM (45.00 fixed)
     - 78.49
     - 47.20
   * - register clock pins
     - 33.73
     - 22.86
   * - clock network
     - 20.07
     - 14.50
   * - combinational logic
     - 2.95
     - 2.84
   * - register data
     - 1.17
     - 1.16
   * - hold and delay cells
     - 0.19
     - 0.04
   * - leakage
     - 0.14
     - 0.14
   * - spare cells
     -
     - 0.00
   * - total
     - 136.73
     - 88.72

Power falls by 35.1%, against the 10% asked. The clock network of release 1.1 is 9.96 mW of ``core_clk`` tree and
0.30 mW of its gates, 3.67 and 0.04 mW for ``rmii_ref``, 0.47 mW for ``axi_clk`` and 0.01 mW for ``aon_clk``. Of
the 9,465 ``core_clk`` registers, 5,065 (53.5%) are behind a gate in the run, against 1,961 (20.7%) in release 1.0;
of the 4,922 ``rmii_ref`` registers 2,021 (41.1%), as before. The standard-cell area, spares included, is 728,770
um2 against 751,267 um2 (3.0% less). What is left is mostly fixed: 45 mW of the SRAMs' specified power, and the
clock pins of registers that load often or are few.


Test
----

- Full scan. Every register is a scan flop, and the 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``) are stitched
  by location after a first global placement. The RTL holds the scan ports, with ``scan_in`` unread and
  ``scan_out`` tied low.
- Every clock gate is ``esw_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_2``). Those of registers have their test enable
  on ``scan_en``, so every gated register clock runs in shift; those of the SRAM macros have it on ``test_mode``.
  ``scan_en`` gets its own buffer tree.
- In shift every domain runs from ``scan_clk`` and the tester times every pin against it, so the registers at the
  ports of all four domains must arrive near one mean. The trees of ``rmii_ref`` and ``aon_clk`` are shorter than
  that of ``core_clk``, so each of them is delayed on its own ``scan_clk`` branch, between the pin buffer and its
  clock mux, until its mean arrival in shift at ss lies within 0.15 ns of ``core_clk``'s on placement estimates. On the
  routed layout the domain means in shift lie within 0.47 ns of each other at ss, inside the 0.8 ns that the port
  registers may lie from the mean. In release 1.0 the delay stood after the mux and held the functional ``aon_clk``
  tree back by about 1.6 ns as well.
- In ``test_mode`` the four domain clock muxes select ``scan_clk``, the reset synchronizers pass the raw reset
  ports, and the SRAM chip selects are held off.
- Where a chain passes from one domain to another, a lockup latch is inserted, because the trees differ in depth by
  up to about 2 ns. No chain ends on a synchronizer's first stage.
- The SRAM arrays are outside the chains and are not tested by this block's scan.
- ``shift`` is timed at 40 ns with 12 ns budgets on the test pins. Capture cycles run on ``scan_clk`` with
  ``scan_en`` low and are not a mode of their own. Their cross-domain paths are not timed for hold in either mode.

A simulation of our own shifts a pattern through every chain of the final netlist and checks it at the outputs.

The sign-off draws 30 mutants over all modules and 20 more in control logic. The top-level testbench and three extra
benches of the sign-off catch 28 and 19 of them, against bars of 26 and 14, and the top-level testbench alone
catches 26 and 18 (run pending1). The priority and clock-stop benches were each written for a survivor, and the
pending-reset bench for a fault outside the draw:

- The priority bench answers a survivor of the first draw on the clock-gated RTL: the low-queue bit of an admitted
  frame's queue set stuck on, which charges port 3's low queue for every high frame until its share limit refuses
  low frames.
- The clock-stop bench answers a fault in the write-side flush of MAC 0's transmit FIFO, which clears the write
  pointer in the cycles after the acknowledge instead of with it. The bench cuts a frame to MAC 0 with a core reset
  and stops ``core_clk`` (and ``axi_clk`` with it) a few cycles after the reset ends, for each cycle from the first
  to the fifth. When the clock stops right after the acknowledge the old write pointer stays, the read side leaves
  its hold, and MAC 0 starts a stale frame with nothing queued. The interface allows none (*Reset of one domain
  alone*: idle until a frame is queued).
- The pending-reset bench answers a lost reset of the pending flags' request registers in ``esw_queue_status``.
  Flags set before a core reset then stay set through it, and a request window opened during the reset is aborted,
  where the interface allows none (*Reset of one domain alone*: no frame is pending for any port). The bench queues
  frames for every MAC, checks that they abort a request window, drops the core reset while they wait, and opens
  request windows in the reset, which must end in SLEEP. It catches none of the drawn mutants that the others miss.

The other three survivors change nothing that a port can show, so they have no test:

- The aging item of the table update, with a constant of its match inverted, changes only the nine spare bits of a
  written entry. It makes aging write them as 0 and learning copy them from the entry it read, the reverse of the
  RTL. These bits are read only to be written back into the same field. No lookup, write bypass, register or
  counter takes them, and the clear after a core reset and every write leave them 0 in either case.
- A stuck address bit in the read select of bank 0's high macro reads that macro whenever bank 1 is read. The
  buffer selects its output by the bank of the address two cycles earlier, so the extra data is never selected.
  Egress takes buffer data only two cycles after a read that it issued, and that read reloads the selected macro
  first. The extra read shows only at the macro's pins and in its clock gate. Where it meets a write of the same
  word, only its own unused data is undefined.
- A stuck match in the link state of the always-on bridge lets the AXI side fall back from link up to release
  whenever it sees the link acknowledge. It sees it there only when a second ``axi_rst_n`` ends while the first
  relink's acknowledge is still seen, and the aon side then acknowledges the short request of the second reset
  after the AXI side is already up. The link stays down for one more ``aon_clk`` cycle, so an aon access that starts
  then is answered up to 1 us later and an event waits as long. Responses, read data, written values and interrupt
  bits are the same, and the delays stay well inside the 10 us that the interface allows (*AXI4-Lite behaviour*,
  *Reset of one domain alone*). Only a test that fixed a latency the interface leaves free could tell them apart.

The unit benches run in CI, and every one must pass. The registers bench checks ``IRQ_TEST`` as the interface gives
it (*Register map*): its read-back, ``irq`` held high whatever ``IRQ_STATUS`` holds, its release by a write of 0, and
its clear by an axi reset and by nothing else.


The 83.3 MHz speed grade
------------------------

Release 2.0 adds a faster grade of the block on new masks. ``core_clk`` runs at 83.333 MHz (12.000 ns) and
``axi_clk`` at 41.667 MHz (24.000 ns), still from one source with rising edges aligned. One layout serves both
grades. A part that passes at 83.3 MHz is also sold at 75 MHz, so the sign-off runs twice on the same database and
both runs must pass.

.. list-table:: What the grade sets
   :header-rows: 1

   * - item
     - 75 MHz
     - 83.3 MHz
   * - ``core_clk`` period and setup uncertainty
     - 13.333 ns, 0.400 ns
     - 12.000 ns, 0.360 ns
   * - ``axi_clk`` period and setup uncertainty
     - 26.666 ns, 0.800 ns
     - 24.000 ns, 0.720 ns
   * - bound of the crossings between ``core_clk`` and ``rmii_ref`` or ``aon_clk``
     - 13.333 ns
     - 12.000 ns
   * - bound of the crossings between ``axi_clk`` and ``aon_clk``
     - 26.666 ns
     - 24.000 ns
   * - bound on ``scan_in`` and ``scan_out`` in ``func``
     - 13.333 ns
     - 12.000 ns
   * - functional constraints
     - ``SPEED_GRADE`` = 75
     - ``SPEED_GRADE`` = 83
   * - sign-off configuration
     - ``signoff/esw.toml``
     - ``signoff/esw83.toml``, with the grade's limits

The functional constraints open with a switch on ``SPEED_GRADE`` that sets both periods and their setup
uncertainties, and every value that follows a period is written with them. The flow builds and repairs the layout
with the 83.3 MHz constraints. Nothing else depends on the grade:

- ``rmii_ref`` (20 ns), ``aon_clk`` (1,000 ns), ``scan_clk`` (40 ns, shift only) and the 50 ps hold uncertainty
- the modes, the ports and every port budget in nanoseconds
- the outline (die 3,189.18 x 2,135.20 um), the pins, the macros, the power grid and the spare-cell grid
- the corners and the shift constraints
- the RTL, its registers and their reset values, so the interface gives each time that it counts in ``core_clk``
  or ``axi_clk`` cycles for both grades

Each crossing bound is the faster clock's period at its grade. Reused at 12 ns, the 75 MHz bounds would check these
crossings 1.333 and 2.666 ns looser than that rule (G4). There is no multicycle path, so the 12 ns constraints are
tighter than the 75 MHz ones or equal to them everywhere. Hold checks, those of the clock gates included, do not
depend on the period. A layout that meets 12 ns therefore meets 13.333 ns, and the 75 MHz run checks its own goals
on the same database.

Timing at 12 ns
~~~~~~~~~~~~~~~

The core period falls by 1.333 ns and its setup uncertainty by 0.04 ns, so every ``core_clk`` path with less than
1.293 ns of slack at 13.333 ns fails at 12 ns. An ``axi_clk`` path loses 2.666 - 0.08 = 2.586 ns, and the
half-cycle SRAM read 0.667 - 0.04 = 0.627 ns. Applied to the figures of release 1.2 at ss, in ``func``:

.. list-table:: Setup slack at ss, release 1.2 at 13.333 ns and expected at 12 ns (ns)
   :header-rows: 1

   * - path
     - reported by
     - 13.333 ns
     - 12 ns, expected
   * - worst setup of the sign-off
     - sign-off timing
     - +0.743
     - -0.55
   * - SRAM clock-gate enables, which must reach each gate one gate delay before the chip select reaches the
       macro (a MAC FIFO pointer through the read arbiter)
     - the flow's extraction
     - +0.53
     - -0.76
   * - read address into the buffer (``csb1``, ``addr1``)
     - buffer paths of the integration notes
     - +0.89
     - -0.40
   * - write arbitration, bank select and steering into ``addr0``, 31 stages in one cycle
     - buffer paths of the integration notes
     - +1.14
     - -0.15
   * - half-cycle read (``dout1``, estimate)
     - buffer paths of the integration notes
     - +3.29
     - +2.66
   * - host outputs (``host_tx_data``)
     - port report
     - +4.36
     - +3.07
   * - host inputs (``host_tx_ready``)
     - port report
     - +1.92
     - +0.63
   * - AXI inputs (``s_axi_wdata``)
     - port report
     - +9.59
     - +7.00
   * - AXI outputs (``s_axi_rdata``)
     - port report
     - +9.78
     - +7.20
   * - ``irq``
     - port report
     - +10.67
     - +8.08

Port budgets are absolute, so the grade takes its whole cut out of the margin at the pins. The host and AXI budgets
count from the tree's mean arrival, where the insertion cancels, and only each register's offset from the mean and
its OCV remain. ``host_tx_ready`` is the port path to watch. We keep the clock tree as it is, because a tap 1 ns
earlier for the host port registers would put them more than 1 ns from the latest ``core_clk`` sink, past the
0.6 ns skew limit, and move them out of their window around the ``scan_clk`` mean in shift. RMII is timed on its own
clock and does not change, and AXI keeps about 7 ns.

Placement and sizing at 12 ns come first. Where the 12 ns reports show a path that they cannot close, the RTL is
changed for that reason. Each of the three buffer groups with a deficit can take its decision one cycle earlier,
with a registered grant or an enable computed from the request a cycle ahead. That keeps one 64-bit write and one
64-bit read every cycle and adds a cycle to a frame's latency. The lookup result must still be enqueued within
8 core cycles of the second header word (106.7 ns at 75 MHz, 96.0 ns at 83.3 MHz), and the lookup unit bench holds
request to result to 7 cycles.

None of this was needed. Release 1.2's layout, timed with the 12 ns constraints, shows the deficits above to
0.05 ns (gate enables -0.76, read address -0.35, write steering -0.15 ns), but a layout placed and repaired at 12 ns
closes every class: the worst setup slack at ss after the ECO round is +0.46 ns on the flow's extraction, the gate
enables keep +0.67, the read address +0.97, the write steering +1.14 and ``host_tx_ready`` +0.99 ns (run grade1,
``make path-classes``). The RTL, and with it every latency, is release 1.2's.

The plan gave no figure for the ``core_clk`` to ``axi_clk`` paths at 12 and 24 ns, for the crossing bounds or for
clock-gate enables other than those of the SRAMs. Sign-off timing at 12 ns meets all of them at every corner (48 of
48 slack items, trial15). The duty cycle of ``core_clk`` was taken as 50% by the constraints of release 2.0, and
is now timed as *SRAM read and write margins* describes.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The grade keeps every target of the 75 MHz part on the same layout and adds these:

.. list-table:: Targets of the 83.3 MHz grade
   :header-rows: 1

   * - target
     - limit
     - how it is measured
   * - setup and hold at 12 and 24 ns
     - no violation in either mode, at every corner
     - sign-off timing of ``signoff/esw83.toml``
   * - sustained ingress at 12 ns
     - ``FIGURE ingress_mbps`` at least 3,260
     - the workload run, goal ``bench_ingress_mbps``
   * - power on the workload at 12 ns, tt
     - at most 92.4 mW
     - sign-off power and ``make power-report``, goal ``power_mw``
   * - standard-cell area, spares included
     - at most 765,200 um2, in the fixed outline
     - sign-off placement
   * - ``core_clk`` and ``axi_clk`` insertion at ss
     - no later than release 1.2's 4.86 ns and 4.72 ns, while the miss of 3.5 ns stays on the pending list
     - our clock report
   * - spare cells
     - the same grid of 129 groups, all free
     - ``make spare-table``

The bench runs at either grade. ``+period_ns=12.0`` sets ``core_clk`` to 12 ns, and ``axi_clk`` follows at half
its rate.

The bench counts frame data only: the host bytes taken while ``host_rx_ready`` is high, and the bytes on the wire
of the MAC frames that the switch took, FCS included, without preamble or gap. At full rate it can count:

.. list-table:: What the workload can count (Mb/s)
   :header-rows: 1

   * - source
     - 75 MHz
     - 83.3 MHz
   * - host, 32 bits every core cycle
     - 2,400.0
     - 2,666.7
   * - seven MACs, 7 x 100 x 640 / 660
     - 678.8
     - 678.8
   * - ceiling
     - 3,078.8
     - 3,345.5
   * - target
     - 3,000
     - 3,260

The 75 MHz target is 97.44% of the ceiling there, and the same fraction of 3,345.5 Mb/s is 3,260 Mb/s. The
3,367 Mb/s offered at 83.3 MHz counts the MACs' preamble and gap, which the bench never counts, so it is no base for
the target (G3).

Power at 12 ns is bounded by what release 1.1 spends in each core cycle. Of its 88.72 mW on the workload at tt,
about 55.5 mW does not move with the core clock. The ``core_clk`` and ``axi_clk`` share, which is the rest, is
scaled by 13.333 / 12, so that the energy per core cycle does not grow:

.. list-table:: Power limit at 12 ns, from release 1.1 on the workload at tt (mW)
   :header-rows: 1

   * - part
     - release 1.1
     - at 12 ns
   * - SRAM, the specification's 5 mW for each of the nine macros
     - 45.00
     - 45.00
   * - ``rmii_ref`` register clock pins
     - 6.64
     - 6.64
   * - ``rmii_ref`` tree and clock gates
     - 3.71
     - 3.71
   * - ``aon_clk`` tree
     - 0.01
     - 0.01
   * - leakage
     - 0.14
     - 0.14
   * - ``core_clk`` and ``axi_clk`` share
     - 33.22
     - 33.22 x 13.333 / 12 = 36.91
   * - total
     - 88.72
     - 92.41

The ``rmii_ref`` clock-pin figure is release 1.0's, since release 1.1 left that domain's gating as it was (2,021 of
4,922 registers behind a gate in both). The share that is scaled also holds the data, logic and hold power of the
``rmii_ref`` and ``aon_clk`` domains, which does not move with the core clock. All data, logic and hold power
together is 4.04 mW, so scaling it errs by at most 0.45 mW on the generous side. Scaling all of the 88.72 mW would
give 98.6 mW and pass a design whose core-clock energy per cycle had grown by 17% (G2). Static IR drop grows with
the power, to about 0.32% at 92.4 mW (0.31% x 92.4 / 88.72, an estimate), inside the block's half of the 3%.

Closing 12 ns costs sizing and perhaps registers, so the grade allows 5% more standard-cell area than release 1.2's
728,770 um2. That is 765,208 um2, and we take at most 765,200 um2, spares included. The outline stays as it was
frozen, and cells and macros then fill 45.5% of the core, against 44.9% in release 1.2.

Measured outcome
~~~~~~~~~~~~~~~~

Both configurations pass every check of the sign-off trial trial15 on the one database but the record, which has no
row for the new layout until the release run writes it. At 83.3 MHz the worst setup slack at ss is +0.66 ns, the
workload reaches 3,335 Mb/s against 3,260, and the power on it at tt is 92.34 mW against 92.4 (an estimate, since
the SRAMs' share rests on the specification's 5 mW a macro). The standard-cell area is 736,645 um2 against
765,200, and the hold buffers take 0.83%. The costs of the grade, against release 1.2 at 75 MHz, are 7,875 um2 of
standard cells (1.1%) and 3.6 mW at 83.3 MHz (0.44 mW at 75 MHz). Clock
insertion at ss is listed as before (*Targets*, *Measured trees*), and ``rmii_ref`` joins the list at 3.79 ns.


Release 1.2 ECO
---------------

Release 1.2 added ``IRQ_TEST``, bit 31 of ``IRQ_ENABLE``, which raises ``irq`` without an event so that the top can
check the interrupt line to its controller at start-up. The change came after release 1.1 was signed off, so it was
made as a metal-only ECO on 1.1's routed database. Eight of the 1,290 spare cells, in groups 2_13, 2_11, 1_7 and
0_10, made the register, its load multiplexer, four repeaters and the OR into the D pin of ``irq``'s register, and
the read term that synthesis had kept for the constant ``IRQ_ENABLE[31]`` of 1.1 was reused. No cell was added,
removed, moved or resized. The 19 nets that gained or lost a pin were routed again on met1 to met3, so only the
mcon, met1, via, met2, via2 and met3 masks changed. The spare flop stayed off the scan chains, which gave up 29 of
the 44 stuck-at faults of the ECO's 22 new pins. The new paths kept at least 17 ns of setup slack at ss and 0.31 ns
of hold slack at ff, and every figure of *Targets* was the same on the ECO layout as on 1.1's to the digits shown.

The ECO's script, its RTL and bench patches, their make targets and its sign-off configuration are kept at commit
efdca52, from which release 1.2 rebuilds, as releases 1.0 and 1.1 rebuild from 39aa9d3 and cd2fffd. Release 2.0 cuts new
masks, so the change is part of its RTL (``esw_registers``) and its testbench. ``IRQ_TEST`` is an ordinary
``axi_clk`` register on the scan chains, and every spare group is free again.


Targets
-------

The measured figures are those of release 4.2's layout of release 2.1's outline, from the release run signoff15
(commit dabd110, final DEF ``e057eaf5183e``) of both configurations (``signoff/esw.toml`` at 75 MHz and
``signoff/esw83.toml`` at 83.3 MHz, on the one database) and the project's reports on that build, at the five
corners of *Temperature range* (ss 100 C, ss -40 C, tt 25 C, ff -40 C, ff 100 C). Release 4.1's figures are in the README
beside them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - how it is measured
     - measured
   * - setup
     - no violation at every corner, 5% OCV, ``func`` and ``shift``, at 12 and 13.333 ns
     - sign-off timing of both configurations
     - met in both modes at every corner; least at ss -40 C, +0.252 ns at 83.3 MHz (``func``) and +1.197 ns at
       75 MHz; at ss 100 C +0.917 and +2.099 ns
   * - hold
     - no violation at every corner, both modes
     - sign-off timing
     - met in both modes at every corner; least +0.039 ns (``shift`` at ff -40 C), ``func`` +0.078 ns (ff 100 C)
   * - hold buffers
     - under 8% of standard-cell area, by class (I/O, cross-domain, macro, scan)
     - our hold-buffer report
     - 1.006% (scan 0.197, I/O 0.152, macro 0, cross-domain 0.001, within-domain 0.656)
   * - clock skew
     - 0.6 ns in each domain, every corner
     - our clock report
     - met: ``core_clk`` 0.499 ns at ss 100 C and 0.558 ns at ss -40 C, ``rmii_ref`` 0.436 and 0.553 ns; every
       domain 0.257 ns at most at tt 25 C and the fast corners (*Clocks when cold*)
   * - clock insertion
     - 3.5 ns at most, every corner
     - our clock report
     - not met at both slow corners by ``core_clk`` (4.830 and 5.646 ns at ss 100 C and ss -40 C), ``axi_clk``
       (5.060, 5.590) and ``rmii_ref`` (4.141, 4.909), listed, and later than release 4.0 in every domain. Met by
       ``aon_clk`` (2.200, 2.483), and by all four at tt 25 C (2.753 ns at most) and the fast corners (1.892 ns)
   * - ``core_clk`` against ``axi_clk`` insertion
     - within 0.3 ns, every corner
     - our clock report
     - met on the latest sinks: 0.230 ns at ss 100 C, 0.056 ns at ss -40 C, 0.113 ns at tt 25 C, 0.086 and
       0.130 ns at ff -40 C and ff 100 C (``axi_clk`` the later but at ss -40 C; its mean lies 0.15 to 0.42 ns after
       ``core_clk``'s)
   * - lookup latency
     - result enqueued within 8 core cycles of the second header word, without contention
     - RTL assertion and the lookup unit test
     - 5 cycles from request to result in the lookup unit bench, which holds it to 7; passes
   * - sustained ingress
     - ``FIGURE ingress_mbps`` at least 3,000 at 75 MHz and 3,260 at 83.3 MHz
     - the workload run
     - 3,066.3 and 3,335 (bench runs on the RTL)
   * - static IR drop
     - 1.5% per rail (the block's half of 3%), 5 mW per active SRAM
     - sign-off power grid
     - 0.30% at 83.3 MHz, 0.29% at 75 MHz
   * - power on the workload, tt
     - at most 92.4 mW at 83.3 MHz; at 75 MHz, at least 10% below release 1.0's 136.7 mW
     - sign-off power and ``make power-report``
     - 87.42 mW at 83.3 MHz, met (release 4.1: 87.01); 84.74 mW at 75 MHz, 38.0% below
   * - standard-cell area, spares included
     - at most 765,200 um2
     - sign-off placement
     - 759,356 um2 (release 4.1: 758,770)
   * - SRAM address and mask pin slew
     - 0.5 ns, the macro library's default (the pins' own 0.04 ns is met by no cell), every corner
     - sign-off electrical, on the flow's copy of the macro view
     - 0.347 ns at most (ss -40 C, ``u_lookup.table_high`` ``addr1[0]``)
   * - utilization
     - 44% at the first floorplan, then fixed
     - floorplan check
     - 43.8% at the floorplan check of CI on commit 315ce61, passes

The block is one flat level, so flat timing across a hierarchy does not apply to it. Timing figures that involve
the SRAM macros rest on their typical view and are reported as estimates, as is the power of the SRAMs.

Targets of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact outline keeps every target above, at both grades on one layout, with the configurations
``signoff/esw_c.toml`` and ``signoff/esw_c83.toml``. These targets are its own or differ. The measured figures
come from the release run signoff15 of release 4.2 (commit dabd110, final DEF ``f0ea0c3a39af``) and the project's
reports on that build, at the five corners of *Temperature range*.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - how it is measured
     - measured
   * - die area
     - at most 5,100,000 um2, 1.3 to 1.5 wide to 1 tall
     - sign-off goal
     - 2,764.60 x 1,841.44 um, 5,090,845 um2, 1.5 to 1
   * - clock insertion
     - ``rmii_ref`` and ``aon_clk`` 3.5 ns at every corner; ``core_clk`` and ``axi_clk`` 3.5 ns where the floor
       allows, else no later at ss 100 C than release 3.0 (4.742 and 4.279 ns)
     - our clock report
     - ``aon_clk`` 2.424 ns at ss 100 C and 2.796 ns at ss -40 C, met; ``rmii_ref`` 3.475 ns at ss 100 C, met, and
       3.958 ns at ss -40 C, not met (listed); ``core_clk`` 4.890 ns and ``axi_clk`` 5.119 ns at ss 100 C, later
       than release 3.0 (listed), and 5.787 and 5.750 ns at ss -40 C; every domain later than release 4.0
   * - clock skew, ``core_clk`` against ``axi_clk``
     - 0.6 ns in each domain, 0.3 ns between the two latest sinks, at every corner
     - our clock report
     - ``core_clk`` skew 0.525, 0.626, 0.228, 0.139 and 0.161 ns at ss 100 C, ss -40 C, tt, ff -40 C and
       ff 100 C, not met at ss -40 C (listed, run r42); the other domains 0.289 ns at most; ``core_clk`` against
       ``axi_clk`` 0.230 ns at most on the latest sinks (ss 100 C), met
   * - receive hold buffers
     - no more cells than release 2.1's outline of the same run, aiming at one on each of the 28 receive pins
     - our hold-buffer report
     - met: 30 hold buffers on 27 of the 28 receive pins against 57 in release 2.1's outline, I/O class 0.195%
   * - power on the workload, tt
     - at most 92.4 mW at 83.3 MHz
     - sign-off power and ``make power-report``
     - 86.05 mW; 83.45 mW at 75 MHz
   * - standard-cell area, spares included
     - at most 765,200 um2
     - sign-off placement
     - 757,917 um2
   * - static IR drop
     - 1.5% per rail
     - sign-off power grid
     - 0.28% at 83.3 MHz, 0.27% at 75 MHz
   * - utilization
     - the outline fixed by the floorplan study
     - floorplan check
     - passes on release 4.2's netlist in the frozen outline (CI on bf68522)
