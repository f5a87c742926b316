Ethernet switch block: interface
================================

This document gives everything seen at the ports and registers of ``esw``, fully enough to verify the block from
it. The reasons behind the rules, the sizes and the margins are in ``doc/specification.rst``. Each number that
verification needs is stated once, here.

Ports 0 to 6 are the MACs and port 7 is the host port. Frames inside the switch and on the host port carry no FCS.
A length in bytes counts from the first DA byte, and on a MAC line it includes the 4-byte FCS.


Conventions
-----------

The block is made at two speed grades from one layout. They differ only in the rates of ``core_clk`` and
``axi_clk``, so the ports, the registers, their reset values and ``ID`` are the same at both.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - 75 MHz grade
     - 83.3 MHz grade
   * - ``core_clk``
     - 75 MHz (13.333 ns)
     - 83.333 MHz (12.000 ns)
   * - ``axi_clk``
     - 37.5 MHz (26.666 ns)
     - 41.667 MHz (24.000 ns)
   * - ``rmii_ref``
     - 50 MHz (20 ns)
     - 50 MHz (20 ns)
   * - ``aon_clk``
     - 1 MHz (1 us)
     - 1 MHz (1 us)
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)

- A cycle is a rising edge of the named clock. At both grades the rising edges of ``axi_clk`` are aligned with every
  second rising edge of ``core_clk``.
- Every rule below, whether it counts cycles of a named clock or gives nanoseconds, holds as written at both grades.
  A count of ``core_clk`` or ``axi_clk`` cycles is a different time at each grade, given beside the rule or in the
  table at the end of this section. Times on ``aon_clk`` and ``rmii_ref`` are the same at both grades.
- A valid/ready transfer happens at a rising edge where both are high. Every output of the block that is not an
  asynchronous pulse or level comes straight from a register, and no combinational path runs from an input port to
  an output port.
- Resets are active low and asynchronous at the pins. Each passes a two-flop synchronizer in its domain clock, for
  assertion and release alike. A domain enters reset on the second rising edge of its clock after the pin falls and
  leaves it on the second rising edge after the pin rises (one edge later if the pin changes within the setup window
  of an edge). The pin must stay low for at least 3 cycles of that clock, and the clock must run. The first cycle
  after a reset is the first rising edge after the domain has left reset, the third after the pin rises.
- AXI responses: OKAY is 2'b00, SLVERR 2'b10, DECERR 2'b11.

.. list-table:: Counts of ``core_clk`` and ``axi_clk`` cycles as times
   :header-rows: 1

   * - rule
     - cycles
     - 75 MHz
     - 83.3 MHz
   * - shortest pulse on ``core_rst_n``
     - 3 ``core_clk``
     - 40.0 ns
     - 36.0 ns
   * - shortest pulse on ``axi_rst_n``
     - 3 ``axi_clk``
     - 80.0 ns
     - 72.0 ns
   * - ``host_rx_ready`` high after ``core_rst_n`` rises, at most
     - 16 ``core_clk``
     - 213.3 ns
     - 192.0 ns
   * - ``STATUS[0]`` low after the core reset ends, at most
     - 4 ``axi_clk``
     - 106.7 ns
     - 96.0 ns
   * - table clear after a core reset, every lookup a miss (``STATUS[2]`` = 1)
     - 256 ``core_clk``
     - 3.41 us
     - 3.07 us
   * - AXI channels open after the AXI reset ends, at most
     - 4 ``axi_clk``
     - 106.7 ns
     - 96.0 ns
   * - AXI response for axi and core registers, at most
     - 8 ``axi_clk``
     - 213.3 ns
     - 192.0 ns
   * - ``TABLE_COMMAND`` entry written outside a table clear, at most
     - 16 ``core_clk``
     - 213.3 ns
     - 192.0 ns
   * - ``irq`` following a change of ``IRQ_STATUS`` or ``IRQ_ENABLE``
     - 1 ``axi_clk``
     - 26.7 ns
     - 24.0 ns

The aging times are under *Forwarding*.


Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 75 MHz or 83.3 MHz by grade
   * - ``axi_clk``
     - in
     - 1
     -
     - rising edges aligned with ``core_clk`` at the pins
     - AXI clock, ``core_clk`` divided by 2
   * - ``rmii_ref``
     - in
     - 1
     -
     -
     - RMII reference, 50 MHz, shared with the PHYs
   * - ``aon_clk``
     - in
     - 1
     -
     -
     - always-on clock, 1 MHz, runs in vehicle sleep
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - scan shift clock, 25 MHz, used only with ``test_mode`` = 1
   * - ``core_rst_n``, ``axi_rst_n``, ``rmii_rst_n``, ``aon_rst_n``
     - in
     - 1 each
     - asynchronous
     - at least 3 cycles of the domain clock
     - reset of one domain, active low

RMII (port i uses bits 2i+1:2i of the 2-bit buses and bit i of the others)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - description
   * - ``rmii_rxd``
     - in
     - 14
     - ``rmii_ref``
     - valid from 3 ns to 9 ns after the edge at the pin
     - receive dibits
   * - ``rmii_crs_dv``
     - in
     - 7
     - ``rmii_ref``
     - as above
     - high while receive dibits are valid
   * - ``rmii_rx_er``
     - in
     - 7
     - ``rmii_ref``
     - as above
     - receive error
   * - ``rmii_txd``
     - out
     - 14
     - ``rmii_ref``
     - changes between 2.5 ns and 12 ns after the edge at the pin (PHY setup 8 ns, hold 2.5 ns)
     - transmit dibits, low when idle
   * - ``rmii_tx_en``
     - out
     - 7
     - ``rmii_ref``
     - as above
     - transmit enable

PHY sideband and wake (asynchronous)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs pass a two-flop synchronizer in ``aon_clk``. Outputs come from ``aon_clk`` registers and are glitch-free.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``phy_sleep_req``
     - out
     - 7
     - level, high while a sleep request window runs and while the PHY sleeps
   * - ``phy_sleep_abort``
     - out
     - 7
     - pulse of 100 ``aon_clk`` cycles (100 us) when a window is aborted
   * - ``phy_wake_fwd``
     - out
     - 7
     - pulse of 50 cycles (50 us) forwarding an accepted wake to PHY i
   * - ``phy_lps_rx``
     - in
     - 7
     - the partner asks for sleep (rising edge starts the acknowledge window)
   * - ``phy_sleep``
     - in
     - 7
     - level, the PHY reports sleep
   * - ``phy_wake``
     - in
     - 7
     - wake pulse from PHY i (wake source i)
   * - ``wake_in``
     - in
     - 1
     - wake pulse from the zone processor's side (wake source 7)
   * - ``wake_out``
     - out
     - 1
     - pulse of 50 cycles forwarding an accepted wake to the zone processor

Host port
~~~~~~~~~

Timed from the mean arrival of ``core_clk`` at the block's registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - description
   * - ``host_rx_valid``
     - in
     - 1
     - ``core_clk``
     - 6 ns input delay
     - a word is offered
   * - ``host_rx_first``
     - in
     - 1
     - ``core_clk``
     - 6 ns
     - first word of a frame
   * - ``host_rx_last``
     - in
     - 1
     - ``core_clk``
     - 6 ns
     - last word of a frame
   * - ``host_rx_data``
     - in
     - 32
     - ``core_clk``
     - 6 ns
     - frame bytes, byte 0 in bits 7:0
   * - ``host_rx_keep``
     - in
     - 4
     - ``core_clk``
     - 6 ns
     - valid bytes of a last word
   * - ``host_rx_ready``
     - out
     - 1
     - ``core_clk``
     - 5.3 ns output delay
     - the switch takes the word
   * - ``host_tx_valid``
     - out
     - 1
     - ``core_clk``
     - 5.3 ns
     - a word is offered
   * - ``host_tx_first``
     - out
     - 1
     - ``core_clk``
     - 5.3 ns
     - first word of a frame
   * - ``host_tx_last``
     - out
     - 1
     - ``core_clk``
     - 5.3 ns
     - last word of a frame
   * - ``host_tx_data``
     - out
     - 32
     - ``core_clk``
     - 5.3 ns
     - frame bytes, byte 0 in bits 7:0
   * - ``host_tx_keep``
     - out
     - 4
     - ``core_clk``
     - 5.3 ns
     - valid bytes of a last word
   * - ``host_tx_ready``
     - in
     - 1
     - ``core_clk``
     - 6 ns
     - the processor takes the word

AXI4-Lite slave
~~~~~~~~~~~~~~~

Timed from the mean arrival of ``axi_clk`` at the block's registers, 13 ns each way.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``s_axi_awvalid``, ``s_axi_awaddr``
     - in
     - 1, 12
     - write address (byte address)
   * - ``s_axi_awready``
     - out
     - 1
     -
   * - ``s_axi_wvalid``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 1, 32, 4
     - write data
   * - ``s_axi_wready``
     - out
     - 1
     -
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - out
     - 1, 2
     - write response
   * - ``s_axi_bready``
     - in
     - 1
     -
   * - ``s_axi_arvalid``, ``s_axi_araddr``
     - in
     - 1, 12
     - read address
   * - ``s_axi_arready``
     - out
     - 1
     -
   * - ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 1, 32, 2
     - read data and response
   * - ``s_axi_rready``
     - in
     - 1
     -
   * - ``irq``
     - out
     - 1
     - level, OR of the enabled interrupt status bits, from a register in ``axi_clk``

Test
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``test_mode``
     - in
     - 1
     - static. When 1, every domain runs on ``scan_clk``, reset synchronizers pass the raw reset pins, and the SRAMs
       are disabled. It is 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - chain inputs, 12 ns budget against ``scan_clk`` in ``shift``
   * - ``scan_out``
     - out
     - 16
     - chain outputs, 12 ns budget. Low in functional use.


RMII framing
------------

Receive:

- Pins are sampled at the rising edge of ``rmii_ref``. A dibit is valid while ``crs_dv`` is high. Within a byte the
  dibits come least significant first.
- A frame starts at the SFD, the dibit 11 that follows one or more preamble dibits 01 while ``crs_dv`` is high. It
  ends when ``crs_dv`` falls. A trailing dibit that does not complete a byte is dropped.
- The CRC-32 of IEEE 802.3 is checked over the whole frame including its FCS, and the FCS is not stored.
- A frame is forwarded only if its length is 64 to 1,522 bytes, its CRC is good and ``rx_er`` stayed low while
  ``crs_dv`` was high, preamble included. Any other frame is discarded and counted once in ``RX_DISCARDS``.
- After 1,522 bytes the frame is ended with a length error, and the line is ignored until ``crs_dv`` falls.
- Frames separated by the standard gap of 96 bit times (48 cycles with ``crs_dv`` low) are all received.

Transmit:

- ``tx_en`` and ``txd`` change only after rising edges of ``rmii_ref``, and are low between frames.
- A frame is sent as 7 bytes of 0x55, the SFD 0xD5, the frame bytes and the FCS, followed by at least 48 cycles
  with ``tx_en`` low. When the next frame is already queued, ``tx_en`` stays low for 48 to 52 cycles between frames.
- A frame that the switch abandons (see *Reset of one domain alone*) ends at once after the byte in progress with
  the bitwise complement of the correct FCS of the bytes sent, so the partner drops it. The gap follows.
- The transmitter never pads. Every frame it is given is at least 60 bytes, because MAC frames arrive with at least
  64 bytes and host frames are padded by the host port.


Host port framing
-----------------

Receive, from the processor (``host_rx_*``):

- A word moves when ``host_rx_valid`` and ``host_rx_ready`` are both high. Byte 0 of the word (bits 7:0) is the
  earliest byte of the frame. The processor need not hold ``host_rx_valid`` until it is taken.
- ``host_rx_first`` marks a frame's first word and ``host_rx_last`` its last. A one-word frame has both.
- ``host_rx_keep`` is taken only on a last word and must be 4'b0001, 4'b0011, 4'b0111 or 4'b1111. Other values are
  not allowed and their effect is not specified. On other words every byte is valid.
- Words taken before any first word, or after a last word and before the next first word, are discarded and not
  counted.
- A first word while a frame is open ends the open frame with a length error (discarded, counted once in
  ``RX_DISCARDS`` of port 7) and starts the new one.

.. list-table:: Host frame length rules (bytes, without FCS)
   :header-rows: 1

   * - length
     - outcome
   * - 1 to 13
     - discarded, counted in ``RX_DISCARDS``. A runt with a second 64-bit word (9 bytes or more) may be looked up
       first, and each target then refused counts one ``TX_DROPS``.
   * - 14 to 59
     - padded with zero bytes to 60, then forwarded like any frame
   * - 60 to 1,518
     - forwarded unchanged
   * - over 1,518
     - ended with a length error at byte 1,518, the rest is taken and discarded up to ``host_rx_last``, and the frame
       is counted once in ``RX_DISCARDS``

``host_rx_ready`` is low while the core domain is in reset, while it needs a new cell and none above the MAC reserve
is free (the host needs more than 32 free cells, not counting the spares the ports hold), and while the port's
two-word buffer can't drain. Otherwise it stays high at one word per cycle (2,400 Mb/s at 75 MHz, 2,666.7 Mb/s at
83.3 MHz). A frame refused at admission is still taken at full rate and discarded. The switch does not check the
EtherType or the tag, so a 1,518-byte host frame leaves a MAC as 1,522 bytes.

Transmit, to the processor (``host_tx_*``):

- ``host_tx_first`` is high on a frame's first word, ``host_tx_last`` on its last, with ``host_tx_keep`` giving the
  valid bytes (4'b0001, 4'b0011, 4'b0111 or 4'b1111). Other words have keep 4'b1111.
- Frames to the host are 60 to 1,518 bytes, without FCS.
- Once ``host_tx_valid`` is high it stays high with the word unchanged until ``host_tx_ready`` takes it. The only
  exception is a core reset, which drops ``host_tx_valid``.
- A frame abandoned in progress ends with a word that has ``host_tx_last`` high and keep 4'b0000. The processor
  discards that frame.
- A ``host_tx_first`` while the processor holds a frame without its last word means that frame was cut by a core
  reset. The processor discards the partial frame.
- The processor may hold ``host_tx_ready`` low as long as it likes. Frames for the host then wait in its queues and,
  once those are full, are refused at admission and counted in ``TX_DROPS`` of port 7.


Forwarding
----------

Lookup and flooding:

- The table has 256 entries, direct-mapped at the XOR of the six MAC bytes. A lookup hits when the entry is valid
  and its MAC equals the DA.
- A DA with bit 0 of byte 0 set (multicast or broadcast) or a miss is flooded to every port whose transmit is
  enabled, except the source.
- A hit goes to the entry's port if its transmit is enabled and it is not the source. Otherwise the frame goes
  nowhere and counts in ``RX_DISCARDS`` of the source.
- For 256 core cycles after a core reset (``STATUS[2]`` = 1) every lookup misses.

Priority: a frame goes to the high queue of each target if it carries the tag 0x8100 (bytes 12 and 13) with a PCP
(top three bits of byte 14) of 4 or more, or if ``PORT_PRIORITY`` has its source's bit set. Egress sends a port's
high queue before its low queue. Frames from one source to one target in one queue leave in the order they arrived.

Admission and drops, for each target of a frame, at its lookup result:

- A target whose PHY sleeps (``SLEEP_REQUEST[8+t]``, its supervisor in SLEEP) is refused. The ``phy_sleep`` pin
  alone, an acknowledge or request window and an aon reset refuse nothing.
- A target is accepted only while its queue holds fewer than 48 cells, fewer than a quarter of the free cells,
  rounded down (free cells counted without the ports' spares, one cycle before), and fewer than 32 frames. A queue's
  cells are those of its admitted frames, including frames still in reception. A frame leaves its queue's counts,
  and its descriptor is free again, when egress takes it.
- The frame is taken for its accepted targets only while all admitted frames hold fewer than 160 cells and at least
  as many descriptors are free as it has accepted targets. Otherwise every target is refused.
- Each refused target counts one ``TX_DROPS``. A frame with no accepted target counts one ``RX_DISCARDS`` and is
  not forwarded.
- A MAC frame that finds no free cell is dropped whole and counts one ``RX_DISCARDS``. A host frame is never
  dropped for that reason. The host waits instead.
- An accepted frame is forwarded to every accepted target, whole, unless an error shows at its last word (then it
  counts in ``RX_DISCARDS`` and goes nowhere).

With every queue empty and no frame in reception, ``STATUS`` shows 192 free cells and 208 free descriptors.

Learning: a frame that is forwarded writes {SA, source port, age 0, valid} at the SA's entry, when learning is
enabled, unless that entry is static. A frame that is not forwarded never learns.

Aging: when enabled, one entry is visited every ``aging_period`` x 256 core cycles, the whole table every
``aging_period`` x 65,536 cycles. A visit raises the age of a valid, non-static entry, and removes it if its age was
3. A station is therefore removed between 3 and 4 full sweeps after it was last learned. An ``aging_period`` of 0
acts as 1.

.. list-table:: Aging times
   :header-rows: 1

   * - ``aging_period``
     - grade
     - one entry visited every
     - full sweep
     - station removed after
   * - 0 or 1
     - 75 MHz
     - 3.41 us
     - 873.8 us
     - 2.62 to 3.50 ms
   * - 0 or 1
     - 83.3 MHz
     - 3.07 us
     - 786.4 us
     - 2.36 to 3.15 ms
   * - 40,000 (reset value)
     - 75 MHz
     - 136.5 ms
     - 34.95 s
     - 104.9 to 139.8 s
   * - 40,000 (reset value)
     - 83.3 MHz
     - 122.9 ms
     - 31.46 s
     - 94.4 to 125.8 s
   * - 65,535
     - 75 MHz
     - 223.7 ms
     - 57.27 s
     - 171.8 to 229.1 s
   * - 65,535
     - 83.3 MHz
     - 201.3 ms
     - 51.54 s
     - 154.6 to 206.2 s

Static entries: a ``TABLE_COMMAND`` writes {MAC, port, static, valid} from ``TABLE_MAC_LOW`` and
``TABLE_MAC_HIGH`` at the MAC's entry, with age 0, replacing whatever was there. A command with valid = 0 removes the
entry. Static entries are lost on a core reset.


Counters
--------

Counter k of port p is at 0x100 + 16p + 4k. Each is 32 bits, wraps at 2^32 and is cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - k
     - name
     - counts once per
   * - 0
     - ``RX_FRAMES``
     - frame received on the port and forwarded to at least one target
   * - 1
     - ``RX_DISCARDS``
     - frame received on the port and not forwarded: CRC, length or ``rx_er`` error, receive disabled, no target
       (hit on the source, or on a port with transmit disabled), every target refused, no cell (MAC ports), or a
       partial frame dropped by a reset, a flush or a new first word
   * - 2
     - ``TX_FRAMES``
     - frame written whole towards the port (its transmit FIFO, or the host port for port 7)
   * - 3
     - ``TX_DROPS``
     - frame refused for this port at admission (queue cell, share or descriptor limit, total limit, descriptors short, PHY asleep)

Frames that egress reads and discards while their MAC is in reset count in neither ``TX_FRAMES`` nor ``TX_DROPS``.
A read returns one whole 32-bit value taken in one core cycle.


AXI4-Lite behaviour
-------------------

- The slave handles one transaction at a time. A write is offered when ``awvalid`` and ``wvalid`` are both high:
  ``awready`` and ``wready`` rise together for one cycle, and ``bvalid`` follows and stays until ``bready``. A read
  is offered on ``arvalid``, and ``rvalid`` follows and stays until ``rready``. A transfer is taken only at the edge
  that ends the ready cycle, and only if the valids are still high there. If they have fallen (a master in reset),
  nothing is taken and no response is given. No new transaction is taken until the response of the last one has
  been accepted.
- When a read and a write are offered in the same cycle, the order is free. Each gets its own response.
- Address bits 1:0 are ignored. ``wstrb`` is ignored except that 4'b0000 writes nothing, and such a write gets the
  response it would otherwise get.
- For axi and core registers, responses are given within 8 ``axi_clk`` cycles of the request being offered while no
  other transaction is open. For aon registers, whose accesses cross to ``aon_clk`` and back, they are given within
  10 us at both grades.

.. list-table:: Responses
   :header-rows: 1

   * - access
     - response
   * - a mapped register
     - OKAY
   * - a write to a read-only register
     - OKAY, ignored
   * - a core register (``TABLE_COMMAND``, counters) while ``STATUS[0]`` = 1
     - SLVERR, no effect, read data 0
   * - an aon register (``SLEEP_REQUEST``, ``WAKE_FILTER_LONG``, ``WAKE_MAP``) while ``STATUS[1]`` = 1
     - SLVERR, no effect, read data 0
   * - an address not in the map
     - DECERR, no effect, read data 0

Unused bits of a register read 0 and ignore writes.


Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - domain
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4553_5701
     - axi
     -
   * - 0x004
     - ``STATUS``
     - RO
     -
     - axi
     - [0] core domain in reset, [1] aon domain in reset, [2] table clearing, [3] table command busy, [15:8] free
       cells, counting the cells the eight ports hold as prefetched spares as free (192 when idle), [23:16] free
       descriptors. Both counts read 0 while the core is in reset.
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - axi
     - [6:0] sleep failed or aborted, PHY i. [14:8] sleep entered, PHY i. [23:16] wake accepted, source s.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - axi
     - [23:0] same bits as ``IRQ_STATUS``. [31] ``IRQ_TEST``, which raises ``irq`` without an event. Bits [30:24]
       read 0.
   * - 0x010
     - ``PORT_ENABLE``
     - RW
     - 0x0000_FFFF
     - axi
     - [7:0] receive enable, [15:8] transmit enable, bit per port
   * - 0x014
     - ``PORT_PRIORITY``
     - RW
     - 0
     - axi
     - [7:0] the port's frames go to the high queue
   * - 0x018
     - ``LEARN_CONTROL``
     - RW
     - 0x9C40_0003
     - axi
     - [0] learning enable, [1] aging enable, [31:16] aging period (sweep of ``aging_period`` x 65,536 core cycles)
   * - 0x020
     - ``TABLE_MAC_LOW``
     - RW
     - 0
     - axi
     - MAC[31:0]
   * - 0x024
     - ``TABLE_MAC_HIGH``
     - RW
     - 0
     - axi
     - [15:0] MAC[47:32], [18:16] port, [24] static, [25] valid
   * - 0x028
     - ``TABLE_COMMAND``
     - WO, RO
     - 0
     - core
     - write with bit 0 = 1: write the entry. Read: [0] busy.
   * - 0x100 + 16p + 4k
     - ``COUNTER`` p, k
     - RO
     - 0
     - core
     - see *Counters*
   * - 0x200
     - ``SLEEP_REQUEST``
     - RW
     - 0
     - aon
     - write: bit i = 1 requests sleep on PHY i. Read: [6:0] a request or acknowledge window runs, [14:8] the PHY
       sleeps.
   * - 0x204
     - ``WAKE_FILTER_LONG``
     - RW
     - 0
     - aon
     - [7:0] 10 ms filter for source s
   * - 0x220 + 4s
     - ``WAKE_MAP`` s, s = 0 to 7
     - RW
     - 0x0000_0080
     - aon
     - [6:0] forward to ``phy_wake_fwd[t]``, [7] forward to ``wake_out``

Every other address in 0x000 to 0xFFF answers DECERR.

Field notes:

- MAC byte order. MAC[7:0] is byte 0 of the address, the first on the wire, and MAC[47:40] is byte 5. The station
  02:00:5E:10:20:30 is written as ``TABLE_MAC_LOW`` = 0x105E_0002 and ``TABLE_MAC_HIGH[15:0]`` = 0x3020, and its
  entry is 0x5C.
- ``TABLE_COMMAND``. A write with bit 0 = 1 while not busy starts a command, and busy (also ``STATUS[3]``) stays 1
  until the entry is written. A write while busy is ignored. Outside a table clear the table is written within 16
  core cycles of the command. A command given while the table clears (``STATUS[2]`` = 1) is written when the clear
  ends.
- ``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE[23:0]`` and ``IRQ_ENABLE[31]`` (``IRQ_TEST``), registered, so it
  follows a change of either register one ``axi_clk`` cycle later. A write to ``IRQ_ENABLE`` takes effect one cycle
  before its ``bvalid`` rises, so ``irq`` shows a written ``IRQ_TEST`` on the edge on which ``bvalid`` rises. With
  ``IRQ_TEST`` = 1, ``irq`` is high whatever ``IRQ_STATUS`` holds, and a write of 0 releases it unless an enabled
  ``IRQ_STATUS`` bit is set. The top level uses it to check the interrupt line at start-up.
- ``IRQ_TEST`` is cleared by a reset of the axi domain, like the rest of ``IRQ_ENABLE``, and by nothing else.
- Events of the sleep and wake unit cross to ``axi_clk`` by a four-phase handshake, batched: events raised while a
  batch is in flight go with the next one. An ``IRQ_STATUS`` bit is set within 10 us of its event, or of ``axi_clk``
  restarting if it was stopped, and stays set until written with 1.
- A write to an aon register has taken effect in the aon domain when its OKAY response is given. Reads of
  ``SLEEP_REQUEST`` and ``STATUS[1]`` return values carried from ``aon_clk``, at most 3 us old.
- The configuration is applied per frame. Receive enable is sampled at a frame's first word, transmit enable and
  ``PORT_PRIORITY`` at its lookup, and learning enable at its end. For a host frame these are the moments its words
  leave the host port, which can be long after ``host_rx`` took them while the port is held at the MAC reserve.


Sleep and wake
--------------

Every count below is in ``aon_clk`` cycles (1 us each), so every time here is the same at both grades. The reaction
from an input pin to the state, or from the state to an output pin, adds 2 to 5 cycles of synchronizer and register
delay, so a pin-to-pin time may exceed the stated count by that much. A ``SLEEP_REQUEST`` write has reached the unit
when its OKAY response is given.

Each PHY i has its own supervisor:

.. list-table::
   :header-rows: 1

   * - state
     - outputs
     - leaves on
   * - IDLE
     - all low
     - a ``SLEEP_REQUEST`` command: REQUEST. ``phy_lps_rx`` rising: ACK.
   * - ACK
     - all low, ``SLEEP_REQUEST[i]`` reads 1
     - frames pending for port i in any cycle: ABORT. The end of 8,000 cycles (8 ms): REQUEST.
   * - REQUEST
     - ``phy_sleep_req`` high, ``SLEEP_REQUEST[i]`` reads 1
     - frames pending: ABORT. ``phy_sleep`` high: SLEEP. The end of 16,000 cycles (16 ms): IDLE, with
       ``phy_sleep_req`` low and a sleep-failed event.
   * - ABORT
     - ``phy_sleep_abort`` high
     - the end of 100 cycles (100 us): IDLE. A sleep-failed event is raised when ABORT starts.
   * - SLEEP
     - ``phy_sleep_req`` high, ``SLEEP_REQUEST[8+i]`` reads 1
     - ``phy_sleep`` low: IDLE. A sleep-entered event is raised when SLEEP starts.

- A command for a PHY that is not in IDLE is ignored. ``phy_lps_rx`` starts ACK only on a rising edge seen in IDLE.
- Frames are pending for port i from the cycle a frame for it becomes visible in one of its queues until its queues
  are empty and the unit has seen the flag. The unit sees it within 3 cycles. A frame enqueued at least 3 us before a
  window ends therefore aborts that window. One enqueued later aborts the request window that follows an
  acknowledge window, but a frame enqueued less than about 3 us before the unit sees ``phy_sleep`` is sent to the
  sleeping PHY and lost.
- While a PHY's supervisor is in SLEEP, frames for its port are refused at admission (``TX_DROPS``), from 2 to 3
  ``core_clk`` cycles after the supervisor enters SLEEP until as long after it leaves. Frames queued before are sent.
- With ``core_clk`` stopped the pending flags keep their last values. The supervisors, filters and pulses run on
  ``aon_clk`` alone, and events wait in the aon domain until ``axi_clk`` runs.

Wake filters, one per source (0 to 6 ``phy_wake[i]``, 7 ``wake_in``):

- The synchronized input is sampled every cycle, and a wake is accepted when 25 consecutive samples are high (10,000
  with ``WAKE_FILTER_LONG[s]`` = 1). A pulse is accepted at most once. The input must be low before the next one.
- A pulse shorter than 23 us is never accepted and one of 27 us or more always is (10 us and 40 us are the limits).
  With the long filter, no pulse shorter than 9,998 us is accepted, and one of 10,002 us or more always is.
- A wake from source s is accepted 25 to 28 us after its pin rises (10,000 to 10,003 us with the long filter).

Forwarding: an accepted wake from source s raises, in the next cycle, a pulse of 50 cycles (50 us) on
``phy_wake_fwd[t]`` for each t with ``WAKE_MAP s[t]`` set, and on ``wake_out`` if bit 7 is set, and sets
``IRQ_STATUS[16+s]``. Another accepted wake for a target during its pulse restarts the 50 cycles. Forwarding does not
depend on the target's sleep state. By default every map is 0x80, which forwards every wake to ``wake_out`` only.


Reset of one domain alone
-------------------------

Each table gives what the ports do while one domain is in reset and in the first cycle after, with the other three
domains running. No port accepts a transfer while the logic behind it is in reset.

``core_rst_n``:

.. list-table::
   :header-rows: 1

   * - ports
     - during the reset
     - after it
   * - host port
     - ``host_rx_ready`` low, ``host_tx_valid`` and every ``host_tx_*`` output low. A frame half sent to the processor
       stays without its last word.
     - ``host_rx_ready`` rises within 16 ``core_clk`` cycles of the pin rising. A word offered in the first cycle is
       held by the processor until taken, and its frame is forwarded (flooded while the table clears). The processor
       restarts any cut frame with ``host_rx_first``.
   * - RMII receive
     - the frame in progress and any frame that starts are lost. A frame whose ``crs_dv`` fell less than 0.6 us before
       the domain entered reset may also be lost, and counted once.
     - a frame whose ``crs_dv`` is first sampled high after the core domain has left reset is received. A frame whose
       SFD came before then is not forwarded and may count one ``RX_DISCARDS``. One whose ``crs_dv`` rose in the reset
       but whose SFD comes later is either received whole or lost.
   * - RMII transmit
     - the frame in progress ends at once with the complemented FCS, then ``tx_en`` stays low. ``tx_en`` falls within
       28 ``rmii_ref`` cycles of the core domain entering reset.
     - idle until a frame is queued
   * - AXI
     - works, ``STATUS[0]`` = 1, core registers answer SLVERR, ``STATUS`` counts read 0
     - ``STATUS[0]`` falls within 4 ``axi_clk`` cycles of the reset ending. An access in the first cycle gets SLVERR
       (no effect) or OKAY. Counters read 0, ``TABLE_COMMAND`` reads not busy, and ``STATUS[2]`` is 1 for 256 core
       cycles.
   * - sideband and wake
     - run. No frame is pending for any port, so windows are not aborted.
     - as before
   * - contents
     - queues, cells, descriptors, table (static entries too) and counters are cleared
     - ``STATUS`` shows 192 free cells and 208 free descriptors

``axi_rst_n``:

.. list-table::
   :header-rows: 1

   * - ports
     - during the reset
     - after it
   * - AXI
     - every ready and valid output low, responses and read data 0, ``irq`` low. A transaction in progress gets no
       response.
     - the channels open within 4 ``axi_clk`` cycles. An access in the first cycle is held until taken, then
       answered normally. Accesses to aon registers are held until the aon bridge has recovered, within 10 us.
   * - registers
     - every axi register returns to its reset value, ``IRQ_STATUS`` clears. Traffic goes on with the reset
       configuration (every port enabled, learning and aging on). No table command is issued.
     - reset values. Wake maps and filter enables keep their values.
   * - host port, RMII, sideband, wake
     - run. Events raised during the reset, or before the bridge has recovered, may be lost from ``IRQ_STATUS``. A
       ``SLEEP_REQUEST`` write cut by the reset may or may not take effect.
     - as before

``rmii_rst_n``:

.. list-table::
   :header-rows: 1

   * - ports
     - during the reset
     - after it
   * - RMII transmit
     - ``rmii_tx_en`` and ``rmii_txd`` low. A frame in progress is cut and fails its FCS at the partner.
     - idle. The first frame sent starts with its preamble and is whole. The first frame may follow the cut one after
       fewer than 48 cycles.
   * - RMII receive
     - pins sampled but ignored, the frame in progress is lost. A partial frame that had reached the core counts one
       ``RX_DISCARDS``. A frame whose ``crs_dv`` fell less than 0.6 us before the domain entered reset may also be
       lost, and counted once.
     - the receiver waits for ``crs_dv`` low. A frame already on the line when the domain leaves reset is ignored and
       not counted. A frame whose ``crs_dv`` rises in the first cycle after the reset or later is received.
   * - core side
     - frames for the MACs are still admitted, and egress reads and discards them
     - as before
   * - host port, AXI, sideband, wake
     - run
     - as before

``aon_rst_n``:

.. list-table::
   :header-rows: 1

   * - ports
     - during the reset
     - after it
   * - sideband and wake outputs
     - ``phy_sleep_req``, ``phy_sleep_abort``, ``phy_wake_fwd`` and ``wake_out`` low. The reset raises no event.
     - every supervisor in IDLE. A ``phy_lps_rx`` already high is taken as a rising edge and starts ACK. A wake
       input already high is counted from the first sample after the reset.
   * - sideband and wake inputs
     - ignored, filter counts cleared
     - sampled again
   * - AXI
     - ``STATUS[1]`` = 1, aon registers answer SLVERR
     - ``STATUS[1]`` falls within 4 us of the pin rising. An access before that gets SLVERR (no effect) or OKAY.
       Wake maps read 0x80 and ``WAKE_FILTER_LONG`` 0.
   * - core side
     - no PHY counts as asleep, so frames are admitted for every port
     - as before


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two ports end frames for one queue in one cycle
     - both are enqueued, in either order
   * - a learning write and a lookup read of one entry in one cycle
     - the lookup sees the written entry
   * - an aging, static-command or clearing write and a lookup read of one entry in one cycle
     - the lookup sees the written entry
   * - learning and aging of one entry in consecutive cycles
     - each read-modify-write is whole. The entry ends learned, with age 0 or 1, never with the older content.
   * - a static command and learning on one entry
     - a static entry is never changed by learning. A command with static = 0 and a learning write apply in either
       order.
   * - a link write and a read of one word of the link and descriptor macro
     - the read waits one cycle. Nothing shows at the ports.
   * - an AXI write of 1 and a hardware set of one ``IRQ_STATUS`` bit in one cycle
     - the set wins, the bit stays 1
   * - a counter increment and an AXI read of that counter
     - the read returns the value before or after the increment
   * - writes to ``TABLE_MAC_LOW`` or ``TABLE_MAC_HIGH`` while a command is busy
     - each register gives the command either its old or its new value
   * - a sleep abort and a window expiry in one cycle
     - the abort wins: a 100-cycle ``phy_sleep_abort`` pulse and one sleep-failed event
   * - ``phy_sleep`` seen and frames pending in one cycle of REQUEST
     - the abort wins
   * - a ``SLEEP_REQUEST`` command and a ``phy_lps_rx`` rising edge in one IDLE cycle
     - the command wins, REQUEST starts
   * - a ``WAKE_MAP`` write and an accepted wake in one cycle
     - the old map applies to that wake
   * - a ``WAKE_FILTER_LONG`` change during a pulse
     - applies from the next sample. Whether that pulse is accepted is free.
   * - two wakes accepted in one cycle
     - each target in either map gets one 50-cycle pulse, and both ``IRQ_STATUS`` bits are set
   * - an access to a core or aon register as that domain enters or leaves reset
     - SLVERR with no effect, or OKAY with its normal effect. It is always answered.
