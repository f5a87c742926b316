grade1: the first layout at 12 ns, and its clock tree
=====================================================

The first run of release 2.0 synthesized and placed the RTL with ``IRQ_TEST`` folded in, under the 83.3 MHz
constraints (``SPEED_GRADE`` = 83: ``core_clk`` 12.000 ns, ``axi_clk`` 24.000 ns, setup uncertainty 0.36 and
0.72 ns), with scan flops, clock gates, the 5% derates and the SRAMs' 10% in. It ran on the flow of commit
0d4f8d4 at 8 threads (build r1): synthesis, floorplan, stitching and placement in 48 s, the tree, routing, the ECO
round and the GDS in 4 min. A second run (r2) took the same placement and only a changed tree option (commit
f2a5878).

Paths by class
--------------

``make path-classes`` gives the worst setup slack at ss in ``func`` of each class of path that a shorter period
moves. We ran it on three layouts: release 1.2's final database timed with the 12 ns constraints, which is what
the specification's deficits were derived from, r1 after placement (ideal clocks), and r2 after the ECO round on its
slow extraction.

.. code-block:: text

   # release 1.2's layout at 12 ns
   all ends                        -0.762  gen_mac[1].u_tx_fifo.read_pointer_sync.q[3]$_DFF_PP0_/Q -> u_buffer.bank[2].low.u_macro_clock_gate.gate_cell/GATE
   buffer read address             -0.354  gen_mac[1].u_tx_fifo.read_pointer_sync.q[3]$_DFF_PP0_/Q -> u_buffer.bank[0].low.macro/addr1[1]
   buffer write steering           -0.153  u_registers.port_enable[1]$_DFFE_PP1P_/Q -> u_buffer.bank[0].low.macro/csb0
   # r2, final
   all ends                         0.455  gen_ingress[1].u_ingress.cell_join$_DFF_PP0_/Q -> u_queue_manager.cell_count[111]$_DFF_PP0_/D
   SRAM clock-gate enables          0.671  u_registers.port_enable[6]$_DFFE_PP1P_/Q -> u_buffer.bank[2].low.u_macro_clock_gate.gate_cell/GATE

.. list-table:: Worst setup slack at ss, ``func``, 12 ns (ns)
   :header-rows: 1

   * - class
     - expected (specification)
     - 1.2's layout at 12 ns
     - r1, placed
     - r2, final
   * - all ends
     - -0.55
     - -0.762
     - +0.149
     - +0.455
   * - SRAM clock-gate enables
     - -0.76
     - -0.762
     - +2.108
     - +0.671
   * - buffer read address
     - -0.40
     - -0.354
     - +1.368
     - +0.971
   * - buffer write steering
     - -0.15
     - -0.153
     - +0.648
     - +1.142
   * - link and table SRAM inputs
     - none given
     - +3.880
     - +4.835
     - +3.131
   * - host inputs (``host_tx_ready``)
     - +0.63
     - +0.630
     - +0.149
     - +0.992
   * - host outputs
     - +3.07
     - +3.065
     - +4.543
     - +3.639
   * - AXI inputs
     - +7.0
     - +7.004
     - +6.819
     - +6.069
   * - AXI outputs and ``irq``
     - +7.2 and +8.1
     - +7.195
     - +6.752
     - +6.989

Release 1.2's layout shows the deficits that the specification derived, to 0.05 ns. A layout placed and repaired
at 12 ns closes every class: the repair sizes and buffers the MAC FIFO pointer's path through the read arbiter to
the SRAM gate enables, and the port enable's path through the write steering. No class needed the RTL changed, so
the RTL of release 2.0 is release 1.2's with ``IRQ_TEST`` folded in, and no latency moves. Synthesis gave 44,029
cells (43,781 in 1.2, the flop and gate of ``IRQ_TEST`` and a different mapping). The placed slack of
``host_tx_ready`` is taken with ideal clocks; after the tree it keeps +0.99 ns.

Clock tree
----------

r1 met timing after routing (+0.657 ns at ss on the flow's extraction) but its tree did not meet the targets:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 402 ps are kept back for what cells, legalizing and routing may add to a
   tree with skew on purpose (they mostly add less), which takes up the limit of 400 ps. A limit of about 494 ps
   leaves room.
   CLOCK FAIL: ss_100C_1v60: core_clk skew 0.714 ns is over 0.6 ns

The tree builder now puts skew on purpose into the tree where a skew bound is given, and keeps a reserve for it that
took the whole 0.4 ns bound. Release 1.1's tree, built with the same options, had said that it put none in
(CTS-0925). The builder's own latency for ``core_clk`` rose from 4.19-4.42 ns (release 1.1) to 4.61-4.92 ns, and
the leaves grew from 793 to 1,159. We tried the tree options on r1's placement, each judged on the tree step's
report at ss, and routed the two that helped:

.. list-table:: Tree options on r1's placement, builder's latency at ss (ns)
   :header-rows: 1

   * - trial
     - options beside the slew aim of 0.21 ns
     - ``core_clk``
     - ``rmii_ref``
     - result
   * - r1
     - ``-max_skew 0.4``
     - 4.61-4.92
     - 3.39-3.56
     - skew on purpose, with the reserve
   * - t1
     - ``-max_skew 0.4 -may_skew 0``
     - 4.61-4.92
     - 3.39-3.56
     - the same tree
   * - t11
     - ``-max_skew 0.4 -useful_skew 0``
     - 4.61-4.92
     - 3.39-3.56
     - the same tree
   * - t2
     - ``-max_skew 0.4 -no_timing``
     - 5.11-5.34
     - 3.99-4.19
     - later
   * - t3
     - ``-max_skew 0.5``
     - 4.95-5.27
     - not read
     - later: more skew on purpose
   * - t12
     - ``-max_skew 0.8 -useful_skew 0 -may_skew 0``
     - 4.98-5.68
     - 4.07-4.28
     - later
   * - t4
     - ``-max_skew 0.4``, clusters up to 250 um
     - 4.68-4.89
     - not read
     - little change
   * - t6
     - ``-max_skew 0`` (no skew on purpose)
     - 4.17-4.50
     - 3.39-3.55
     - routed
   * - t7
     - ``-max_skew 0``, clusters up to 250 um
     - 4.19-4.48
     - 3.91-4.16
     - routed
   * - t9
     - ``-max_skew 0``, 64 sinks a cluster
     - 4.17-4.50
     - 3.39-3.55
     - the same as t6: the diameter binds, not the count
   * - t8
     - ``-max_skew 0``, no ``clkbuf_4``
     - 4.32-4.69
     - 3.40-3.64
     - later
   * - t10
     - ``-max_skew 0``, ``clkbuf_16`` leaves
     - 5.65-5.92
     - 4.40-4.61
     - later: the upper tree drives 328 large leaves

.. list-table:: ``make clock-report`` on the routed layouts, ss (ns)
   :header-rows: 1

   * - layout
     - ``core_clk`` insertion
     - ``core_clk`` skew
     - ``axi_clk`` insertion
     - ``rmii_ref`` insertion
     - ``rmii_ref`` skew
     - setup, flow's extraction
   * - release 1.2
     - 4.859
     - 0.504
     - 4.718
     - 3.456
     - 0.275
     - not at 12 ns
   * - r1 (``-max_skew 0.4``)
     - 5.360
     - 0.714
     - 5.188
     - 3.789
     - 0.432
     - +0.657
   * - t7
     - 4.783
     - 0.405
     - 4.698
     - 4.483
     - 0.377
     - +0.634
   * - r2 = t6 (``-max_skew 0``)
     - 4.756
     - 0.468
     - 4.525
     - 3.793
     - 0.464
     - +0.455

We took ``-max_skew 0`` (commit f2a5878), which the builder reads as no skew on purpose, with the skew bounded
after the tree by ``repair_clock_tree -max_skew 0.4`` as before. ``core_clk`` and ``axi_clk`` come out 0.10 and
0.19 ns earlier than in release 1.2, and skew is within 0.6 ns at every corner (0.468 ns at ss). The setup slack
that the useful skew had given, 0.2 ns, is not needed.

``rmii_ref`` did not follow. Its latest sinks are the receive FIFO entries behind their clock gates, twelve stages
from the pin: the trunk now has two more binary levels (eight to eleven against seven to nine) because its leaves
are mostly ``clkbuf_4`` cells of 7 to 10 registers (435 of 547 leaf drivers), where release 1.1 had 143
``clkbuf_16`` and 112 ``clkbuf_8`` leaves of 10 to 35. No option of the builder that we tried brought larger
leaves without a later tree (t7, t8, t10), so ``rmii_ref`` stands at 3.79 ns at ss, over the specification's
3.5 ns and 0.33 ns over release 1.2. It joins the insertion miss in the pending list. It does not fail timing: the
receive pins' hold is met by hold buffers at ss (sign-off timing of the r2 trial, 48 of 48 slack items at both
grades).

What was not run: a tree built in two calls with ``rmii_ref`` apart, and an own trunk for ``rmii_ref``.
