duty1: duty cycle of the clocks in the functional constraints
=============================================================

Release 2.0 timed every path between opposite edges of a clock at a 50% duty cycle, so the half-cycle SRAM read
had no margin for the clock unit's duty-cycle error. The clock unit now promises 45% to 55% for ``core_clk`` at the
block's pin at both grades. ``constraints/esw_func.sdc`` gives each pair of opposite edges an uncertainty of its
own, which replaces the clock's:

.. list-table:: Edge-pair uncertainty in ``func`` (ns)
   :header-rows: 1

   * - edge pair
     - setup, 83.3 MHz
     - setup, 75 MHz
     - hold, 83.3 MHz
     - hold, 75 MHz
   * - ``core_clk`` rise to fall and fall to rise (the clock's own plus 5% of the period)
     - 0.960
     - 1.067
     - 0.650
     - 0.717
   * - ``core_clk`` fall to ``axi_clk`` rise (the uncertainty of ``axi_clk`` plus the same)
     - 1.320
     - 1.467
     - 0.650
     - 0.717
   * - ``rmii_ref`` rise to fall and fall to rise (the clock's own plus 3.0)
     - 3.600
     - 3.600
     - 3.050
     - 3.050

Hold takes the distortion as well. A duty error shortens the phase that an opposite-edge hold check spans just as
it shortens the setup phase, and that phase leaves about 6 ns, so the exact check costs nothing. ``rmii_ref`` comes
from the board oscillator, whose only promise is the 35% to 65% of the RMII reference, so we took the whole 15% of
20 ns. Its falling edge opens only the 14 lockup latches at the ends of its chain segments, which keep over 5 ns.
``axi_clk`` has no path between its own opposite edges, so its duty cycle is not constrained. Shift mode is
unchanged: ``scan_clk`` comes from the tester, and ``constraints/esw_shift.sdc`` was not touched.

Query
-----

``make duty-paths`` (``DUTY_STAGE``, ``SPEED_GRADE``) times one stage at ss in ``func`` and lists every end that
is timed from one edge of a clock to the other, for every launch and capture clock and both directions. Ends of
flip-flops, macros and gates come from queries with ``-rise_from``/``-fall_to`` and ``-fall_from``/``-rise_to`` on
the clocks. The timer files a latch input under the latch's closing edge for such queries, so the lockup latches
(which open on the falling edge) would be missed. Their ends come from a query to the latch data pins, and the
opening edge is read from each path's report. The worst end of each group is reported again, and the script checks
its launch and capture edges and slack and reads the uncertainty that the constraints gave it. A
``set_max_delay -ignore_clock_latency`` bound takes no edge, so those ends are only counted. We ran it on release
2.0's final database and slow extraction (copied into ``build/duty``), at both grades, with release 2.0's
constraints (``constraints/esw_func.sdc`` of commit 8029148) and with the new ones, 4 threads:

.. code-block:: text

   clock      edges          capture      ends
   aon_clk    rise to fall   aon_clk         0
   aon_clk    fall to rise   aon_clk         0
   axi_clk    rise to fall   axi_clk         0
   axi_clk    fall to rise   axi_clk         0
   core_clk   rise to fall   core_clk        3
   core_clk   fall to rise   core_clk      288
   core_clk   fall to rise   axi_clk         2
   rmii_ref   rise to fall   rmii_ref       14
   rmii_ref   fall to rise   rmii_ref        0
   ...
   ends launched on a falling edge under set_max_delay -ignore_clock_latency, where the edge does not count
   aon_clk         0
   axi_clk         0
   core_clk        1
   rmii_ref       14

The 288 ends are the read registers of the nine SRAMs, the three ``core_clk`` rise to fall ends are lockup latch
inputs, and the two ends in ``axi_clk`` are scan inputs behind the lockup latches ``scan_lockup_12_0`` and
``scan_lockup_13_1``.

Proof by query
--------------

``report_checks -format full_clock_expanded`` at 83.3 MHz. The read register ``u_buffer.bank[2].low.read_data[18]``
takes its data from the macro's falling edge and its enable from a rising edge, and the two checks get different
uncertainty at the same clock pin:

.. code-block:: text

   # D from u_buffer.bank[2].low.macro/dout1[18], fall to rise, setup
      6.000    6.000   clock core_clk (fall edge)
     12.000   12.000   clock core_clk (rise edge)
     -0.960   15.330   inter-clock uncertainty
               1.928   slack (MET)
   # DE from u_buffer.bank[2].low.read_pending, rise to rise, setup
      0.000    0.000   clock core_clk (rise edge)
     12.000   12.000   clock core_clk (rise edge)
     -0.360   15.930   clock uncertainty
               7.966   slack (MET)
   # fall to rise, hold (u_lookup.table_high.read_data[0])
      0.650    5.444   inter-clock uncertainty
               5.961   slack (MET)
   # rise to rise, hold (worst, u_counters.low[16][13] removal)
      0.050    5.024   clock uncertainty
   # core_clk fall to axi_clk rise, and core_clk rise to axi_clk rise
     -1.320   26.947   inter-clock uncertainty
     -0.720   27.544   clock uncertainty
   # rmii_ref rise into scan_lockup_14_0, and rmii_ref rise to rise
     -3.600    9.859   clock uncertainty
     -0.600   22.771   clock uncertainty

At 75 MHz the same paths show 1.067 and 0.400, 0.717 and 0.050, 1.467 and 0.800. With release 2.0's constraints
every one of them shows the clock's own value.

Slack before and after
----------------------

Worst setup slack at ss in ``func`` on release 2.0's layout, one row for each group of opposite-edge ends. The paths
are the same before and after.

.. list-table:: Opposite-edge setup slack at ss (ns)
   :header-rows: 1

   * - group (ends)
     - worst path
     - 83.3 MHz, 2.0
     - 83.3 MHz, new
     - 75 MHz, 2.0
     - 75 MHz, new
   * - buffer read, low macros (96)
     - ``u_buffer.bank[2].low.macro/dout1[18]`` to ``read_data[18]``
     - +2.528
     - +1.928
     - +3.154
     - +2.488
   * - address table read, low macro (32)
     - ``u_lookup.table_low.macro/dout1[24]`` to ``read_data[24]``
     - +2.542
     - +1.942
     - +3.168
     - +2.501
   * - buffer read, high macros (96)
     - ``u_buffer.bank[0].high.macro/dout1[8]`` to ``read_data[8]``
     - +2.889
     - +2.289
     - +3.515
     - +2.849
   * - lockup latch to ``axi_clk`` scan input (1)
     - ``scan_lockup_13_1/Q`` to ``u_aon_bridge.access_read_data[4]/SCD``
     - +3.243
     - +2.643
     - +3.829
     - +3.163
   * - ``core_clk`` lockup latch inputs (3)
     - ``u_host_port.tx_entry[1][35]/Q`` to ``scan_lockup_12_0/D``
     - +3.325
     - +2.725
     - +3.951
     - +3.285
   * - link memory read (32)
     - ``u_queue_manager.link_memory.macro/dout1[10]`` to ``read_data[10]``
     - +3.531
     - +2.931
     - +4.157
     - +3.490
   * - lockup latch to ``axi_clk`` scan input (1)
     - ``scan_lockup_12_0/Q`` to ``u_axi_reset_sync.stage[1]/SCD``
     - +3.647
     - +3.047
     - +4.234
     - +3.567
   * - address table read, high macro (32)
     - ``u_lookup.table_high.macro/dout1[23]`` to ``read_data[23]``
     - +3.765
     - +3.165
     - +4.392
     - +3.725
   * - ``rmii_ref`` lockup latch inputs (14)
     - ``gen_mac[5].u_tx.shift_word[22]/Q`` to ``scan_lockup_14_0/D``
     - +8.156
     - +5.156
     - +8.156
     - +5.156

Each slack falls by exactly the distortion (0.600, 0.667 and 3.000 ns). The block therefore tolerates a
``core_clk`` distortion of 2.53 ns at 83.3 MHz and 3.15 ns at 75 MHz at ss, set by the buffer read in both cases.
Hold does not bound it: before the distortion the opposite-edge hold checks keep 6.30 ns at ss and 6.05 ns at ff
at 83.3 MHz (6.97 and 6.72 ns at 75 MHz), the worst being the scan input ``u_axi_reset_sync.stage[1]/SCD`` behind a
lockup latch. The lockup latch inputs are held against the closing edge, which is the launching edge, so their hold
does not change.

Hand-off and sign-off
---------------------

The views session writes the grade's constraints resolved, and both carry the pairs, for example at 83.3 MHz:

.. code-block:: text

   set_clock_uncertainty -rise_from [get_clocks {core_clk}] -fall_to [get_clocks {core_clk}]  -setup 0.9600
   set_clock_uncertainty -fall_from [get_clocks {core_clk}] -rise_to [get_clocks {core_clk}]  -hold 0.6500

``make duty-paths`` with ``FUNC_SDC`` set to the hand-off files ``esw_func_83.sdc`` and ``esw_func_75.sdc`` gives
the same tables as the source constraints. The model constraints leave out every ``set_clock_uncertainty`` line as
before (18 now, 8 before), because the top's clocks carry the top's uncertainty. The opposite-edge paths are all
inside the block, so no model arc changes: the nine late, early and nominal libraries are the same as release 2.0's
byte for byte after their first line. The integration check read only single-clock uncertainty lines and stopped on
the new ones. It now takes each edge pair onto both copies of the clocks, and passes at ss, tt and ff at both
grades with the same figures as release 2.0.

``signoff run`` with ``--only sdc,slack,constrained,exceptions`` on the same build passes for both configurations
(slack 48 of 48, sdc 24 of 24), with a worst setup of +0.662 ns at 83.3 MHz and +1.955 ns at 75 MHz and a worst
hold of +0.071 ns, as in release 2.0.

The report was seen to fail twice. With ``DUTY_STAGE=route`` in a build that has no such stage it stops with
``duty-paths: no build/duty/route/esw.odb``. With constraints from which every ``set_clock_uncertainty`` line was
removed, the script stops on the first report that shows no uncertainty:

.. code-block:: text

   Error: duty_paths.tcl, 126 core_clk rise into latches, scan_lockup_12_0/D: no clock uncertainty in the report above
   duty-paths: failed

Layout flow
-----------

The flow was then run with the new constraints from synthesis on, 8 threads, into empty build folders. Synthesis
maps the half-cycle paths against the tighter phase, so its netlist changed (44,018 cells against 44,029), and the
tree builder drew a different ``core_clk`` tree on it. With the distortion from placement on only, on release 2.0's
netlist, placement changed, and the tree came out late too:

.. list-table:: ``make clock-report`` at ss after routing (ns)
   :header-rows: 1

   * - run
     - distortion in the flow
     - ``core_clk`` insertion, skew
     - ``axi_clk`` insertion
     - ``rmii_ref`` insertion
   * - release 2.0 (signoff9)
     - none
     - 4.756, 0.468
     - 4.525
     - 3.793
   * - r21d
     - from synthesis on
     - 6.003, 0.525
     - 5.870
     - 4.803
   * - r21e
     - from placement on
     - 4.811, 0.621
     - 4.546
     - 3.844

Both miss what release 2.1 keeps from 2.0 (``core_clk`` and ``axi_clk`` no later, skew within 0.6 ns). No
opposite-edge path comes near failing, so nothing in the flow gains from the distortion, and its only effect is to
redraw the layout. The layout stages therefore run with ``FLOW_DUTY_CYCLE=nominal`` (``FLOW_ENV`` in the
Makefile), which leaves the edge pairs out, and sign-off, ``make duty-paths``, the checks and the hand-off read the
constraints whole. Run r21c, the flow so, gave release 2.0's netlist, placed, tree and final DEF byte for byte, and
r21a and r21b, the same two flows as r21d and r21e at 4 threads, gave the same figures as these. The slacks above are
therefore those of release 2.1's layout, which is release 2.0's.

Not checked
-----------

- The timer's pulse-width check uses the 50% waveform, and the distortion does not enter it. Its worst slack at ss is
  4.52 ns at 83.3 MHz (1.5 ns required of a register clock pin against 6.02 ns), far more than the 0.60 ns.
- The read paths rest on the SRAMs' typical views with a 10% derate, so every figure through them is an estimate.
