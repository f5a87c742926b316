r15 and r17: RMII receive hold rebuilt, hold repair on missed ends only
=======================================================================

Commit f164546. r15 reran the ECO round of r14 with the receive pins rebuilt; r17 ran every stage from the clock
tree with the hold repair taking the step options of ``repair_hold``.

Repair on the global routes put 4 to 7 delay cells on every receive pin, 4.9 ns at ss, where ``func`` at ss needs
about 1.4 ns (``rmii_ref`` at the pin registers at 4.6 ns against the 3 ns minimum input delay). Handing the pins
to the general repair again put back the same (753 buffers in that round, with 28 receive ends at -1.32 ns). The
ECO round now takes the hold cells off each receive path and adds delay cells one at a time in front of the
register until the pin meets the margin in every scene.

.. code-block:: text

   rmii receive pins: 187 hold cells taken out, 47 delay cells put in for 28 registers

In the same ECO round two ends were below the margin (-0.028 ns at ``rmii_txd[12]``) and the repair inserted 707
buffers, since it also keeps slack in hand at ends that meet the margin. With ``-hold_missed_only`` (r17 onwards)
the ECO round added one buffer.

.. list-table:: Hold buffers (make hold-report)
   :header-rows: 1

   * - run
     - buffers
     - area (um2)
     - share
   * - r11
     - 4,280
     - 23,339
     - 3.07%
   * - r18
     - 1,226
     - 8,515
     - 1.16%
