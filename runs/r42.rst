r42: compact core_clk skew at ss -40 C
======================================

The layouts of release 4.2 (the SRAM pin limit of 0.5 ns and ``axi_clk`` balanced on the latest sinks, in front of
its clock mux) were first built at commit 89cf5d4 in a scratch checkout, on the RTL with the sleep admission mend.
The project's clock report passed skew in release 2.1's outline (``core_clk`` 0.558 ns at ss -40 C) and failed it in
the compact one:

.. code-block:: text

   core_clk  9485 sinks  insertion 5.161 to 5.788 ns, mean 5.432 ns, skew 0.626 ns
            earliest u_counters.high[28][12]$_DFF_PP0_/CLK
            latest   gen_ingress[5].u_ingress.stage_word[48]$_DFF_PP0_/CLK
   CLOCK FAIL: ss -40 C: core_clk skew 0.626 ns is over 0.6 ns

The earliest sinks are counter registers behind their clock gates. Their subtree got one clkbuf_4 from the ECO
round's skew step, which lifts each highest subtree whose sinks all arrive more than 0.60 ns (derated) before the
latest sink, by as many buffers as the gap needs and as ss 100 C leaves room for. The capture path at ss -40 C shows
that buffer (0.33 ns) and the gate and leaf below it (0.43 and 0.41 ns). At ss 100 C the same subtree lies close to
the latest sink, so the room there allows no more.

Two changes were tried on the compact ECO round alone, from the same routed database:

.. list-table::
   :header-rows: 1

   * - attempt
     - early subtrees, buffers
     - ``core_clk`` skew at ss 100 C / ss -40 C (ns)
   * - A, the round as it is (bound 0.60 ns derated)
     - 26, 27
     - 0.525 / 0.626
   * - B, bound 0.55 ns
     - 26, 28
     - 0.513 / 0.621
   * - C, each subtree lifted by its earliest sink, buffers counted at 0.25 ns for the gap and the room
     - 26, 26
     - 0.525 / 0.626

Neither closed it, since the binding subtree is room-limited at ss 100 C in every attempt. Both changes were
dropped, and the release layout is attempt A's flow (the release run signoff15 gives the same figures). The miss is
listed in the pending list. Not tried: speeding up the latest branch (``gen_ingress[5]``), or moving the counters'
clock gates up the tree.
