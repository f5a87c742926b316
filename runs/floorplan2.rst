floorplan2: centre column to the north edge, no MAC region
==========================================================

The placement of the first floorplan (centre column of the three 256x32 macros centred in height, all MAC registers
held by a guide region to the south of the west band) did not route globally: GRT-0116 on the placement alone, and
4,059 detailed-route violations on a scratch route of the same netlist without regions (route2, route3).

Diagnosis
---------

A global route of the placed design after the clock tree, with the route stage's layers and adjustments, showed
the demand piled on one vertical strip at the east edge of the MAC region, not at the macros:

.. code-block:: text

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 1622% near (772.8, 745.2) um.
   comment: capacity:11 usage:102 congestion:91
   bbox = (690.0000, 558.9000) - (696.9000, 565.8000)
   srcs: ... gen_mac[3].u_rx.word_data[12] ... gen_mac[4].u_rx_fifo.gen_entry[1].entry_data[34] ...

The region (x 0 to 710 um) held the registers only. The placer pulled their logic, and the registers with it, to
the region's east edge, where the FIFO words leave for the ingress and egress logic, so the words of fourteen FIFOs
and the receivers' packing registers crossed one column of gcells. The centred column of macros closed most of the
rest of the height between the band and the core logic.

Fix
---

- The centre column stands against the north edge, level with the buffer's top row, with soft blockages in its
  channels (flow/macros.tcl). The buses between the MACs in the southwest and the core logic now cross below it.
- The MACs have no guide region (flow/regions.tcl). Their pins hold them near the west edge. The always-on
  registers and the host and AXI registers keep their regions.

Result
------

.. list-table:: Global route after the clock tree, same netlist (45,277 cells)
   :header-rows: 1

   * - placement
     - tightest spot
     - gcell edges over adjusted capacity
     - edges short of real tracks
   * - column centred, MAC region
     - 1,466% (route2)
     - 175,670 tracks
     - 42,780
   * - column north, MAC region with both FIFO halves
     - 1,622%
     - 147,125 tracks over 115%
     - 20,483
   * - column north, no MAC region
     - 98% (final1)
     - 43 tracks on 40 edges
     - 0

Detailed routing of the last one ended with 0 violations after 5 iterations, and setup slack at ss after
extraction is +1.388 ns (final1). The cost is a longer ``rmii_ref`` tree: 3.36 ns mean at ss against an estimate of
2.2 ns with the region. The receive pins' 3-ns minimum input delay is then met with hold buffers on the receive
path, which the hold-buffer report counts under I/O.
