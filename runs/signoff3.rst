signoff3: third whole sign-off run, stopped
===========================================

Run with ``--record`` on the final layout of commit 771da08, the first without ``and2_0``. It was stopped after
20 minutes, in DRC, mutants and LVS, once two faults of the layout were seen that needed a new layout.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   FAIL  crossings    9 of 10 items passed
         fail synchroniser/gen_mac[*].u_rx_fifo.read_gray: gen_mac[4].u_tx_fifo.write_gray[1] to
              gen_mac[4].u_tx_fifo.write_pointer_sync.stage[1]: stage 1 of 2 must feed one flip-flop of its own
              clock and nothing else, and feeds gen_mac[4].u_tx_fifo.write_pointer_sync.q[1], scan_lockup_11_0
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['met5', 3178.06, 2118.88] lies on no wire of VDD

The other checks that had run passed, slack among them (48 of 48).

Diagnosis and fixes
-------------------

- crossings: the new netlist moved the registers, and one chain's rmii_ref part ended on a synchronizer's first
  stage, so the lockup latch to the next clock loaded that stage. The stitching rule that no chain ends on a first
  stage now holds for the end of every clock's part of a chain, and a chain whose part of one clock held only first
  stages trades one for a plain register of another chain (af5d8bd, d5f0176).
- ir: without ``and2_0`` the synthesized area changed, the core was sized anew from it, and the met5 straps ended
  short of the feed points. The outline is now frozen at the one of the RTL freeze (core 3,168.94 x 2,113.44 um),
  as the specification asks, and the feed points hold again (d5f0176).
