meas1: the released layouts at five corners
===========================================

Release 3.0 was signed off at ss 100 C, tt 25 C and ff -40 C. Before any change for release 4.0 we timed both of its
final databases, unchanged, at the five corners of the temperature range: release 2.1's outline (final DEF
``b480a3bb99fc``) and the compact outline (``c1c2253ae57d``), each at both grades. The sign-off command ran with
``--only timing`` and its own output folder for each configuration, and the project's reports ran on the same
databases: ``make clock-report``, ``hold-report``, ``risk-report``, ``path-classes`` and ``duty-paths`` at both
grades, and ``port-report``. Nothing else of the sign-off ran, so power, IR drop, DRC and LVS are release 3.0's.

Sign-off timing
---------------

.. list-table:: Worst slack of the sign-off command's timing (ns)
   :header-rows: 1

   * - configuration, mode
     - ss 100 C
     - ss -40 C
     - tt 25 C
     - ff -40 C
     - ff 100 C
   * - release 2.1's outline, 75 MHz, func setup
     - +1.955
     - **-0.006**
     - +3.676
     - +4.243
     - +4.264
   * - release 2.1's outline, 83.3 MHz, func setup
     - +0.662
     - **-1.299**
     - +3.116
     - +3.683
     - +3.704
   * - release 2.1's outline, func hold
     - +0.202
     - **-0.246**
     - +0.199
     - +0.071
     - +0.095
   * - release 2.1's outline, shift hold
     - +0.400
     - +0.296
     - +0.199
     - +0.080
     - +0.088
   * - compact, 75 MHz, func setup
     - +1.959
     - +0.361
     - +3.665
     - +4.195
     - +4.191
   * - compact, 83.3 MHz, func setup
     - +1.109
     - **-0.932**
     - +3.105
     - +3.635
     - +3.632
   * - compact, func hold
     - +0.336
     - +0.042
     - +0.185
     - +0.086
     - +0.103
   * - compact, shift hold
     - +0.246
     - +0.166
     - +0.107
     - +0.031
     - **-0.003**

Shift setup keeps more than 13.6 ns everywhere. Besides slack, the electrical check fails at ss -40 C in both
outlines, in both modes: 33 pins (release 2.1's outline) and 36 pins (compact) over the 1.5 ns slew limit, all on
the scan enable and test mode trees (``count_tx_frame`` scan enables at 1.608 ns, the clock muxes' select pins at
1.657 ns). They are 1.2 to 1.4 ns at ss 100 C.

Setup at 83.3 MHz
-----------------

At ss -40 C, 167 ends fail in release 2.1's outline (TNS -73.2 ns) and 104 in the compact one (-37.5 ns). By the
units at both ends of the path:

.. list-table:: Failing ends at ss -40 C, 83.3 MHz
   :header-rows: 1

   * - start, end
     - release 2.1's outline
     - compact
   * - queue manager to queue manager (cell and descriptor counts)
     - 64, worst -1.299
     - 54, worst -0.932
   * - ingress to queue manager (cell joins)
     - 57, -1.298
     - 3, -0.732
   * - egress to queue manager
     - 9, -0.581
     - 13, -0.551
   * - MAC FIFOs and registers to the buffer (clock-gate enables, bank pins)
     - 22, -0.803
     - 22, -0.329
   * - lookup to queue manager
     - 12, -0.671
     - 10, -0.219

The worst path of release 2.1's outline is a chain of full adders that updates the free-descriptor count, and its
launching register sits 0.61 ns later on the tree than the capturing one:

.. code-block:: text

   5.5168 ^ u_queue_manager.end_targets[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   6.3323 v u_queue_manager.end_targets[1]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   7.6187 v _032293_/SUM (sky130_fd_sc_hd__fa_2)
   ...      eleven more stages, seven of them fa_2 at 0.95 to 1.17 ns each
  17.1733 v u_queue_manager.desc_free_count[6]$_DFF_PP1_/D (sky130_fd_sc_hd__sdfstp_2)
  -0.8186   library setup time
  -1.2993   slack (VIOLATED)

The compact outline's worst path is the same kind, into the cell count (``port_high[7]`` to ``cell_count[47]``,
eight ``fa_2`` stages, -0.932 ns). The project's path classes agree:

.. list-table:: Worst setup slack by class, ss 100 C / ss -40 C (make path-classes, ns)
   :header-rows: 1

   * - class
     - release 2.1's outline, 83.3 MHz
     - 75 MHz
     - compact, 83.3 MHz
     - 75 MHz
   * - all ends
     - +0.455 / -1.430
     - +1.748 / -0.137
     - +1.074 / -1.029
     - +1.972 / +0.264
   * - SRAM clock-gate enables
     - +0.671 / -1.049
     - +1.964 / +0.244
     - +1.432 / -0.086
     - +2.725 / +1.207
   * - buffer read address
     - +0.971 / -0.603
     - +2.264 / +0.690
     - +1.505 / -0.376
     - +2.798 / +0.917
   * - buffer write steering
     - +1.142 / -0.455
     - +2.435 / +0.838
     - +1.544 / -0.184
     - +2.837 / +1.109
   * - host inputs
     - +0.992 / +0.432
     - +2.285 / +1.725
     - +1.074 / +0.163
     - +2.367 / +1.456

The path classes use the flow's extraction and read a little lower than the sign-off command. The opposite-edge paths
all keep their margin at ss -40 C (``core_clk`` fall to rise +1.548 ns in release 2.1's outline and +1.425 ns in the
compact one at 83.3 MHz, against +1.928 and +1.640 ns at ss 100 C), since the launching clock slows as much as the
read path.

Clocks
------

.. list-table:: Latest sink and skew by corner (make clock-report, ns)
   :header-rows: 1

   * - domain
     - ss 100 C
     - ss -40 C
     - tt 25 C
     - ff -40 C
     - ff 100 C
   * - release 2.1's outline, ``core_clk``
     - 4.756 / 0.468
     - 5.460 / 0.517
     - 2.587 / 0.238
     - 1.709 / 0.156
     - 1.748 / 0.185
   * - ``axi_clk``
     - 4.525 / 0.065
     - 5.090 / 0.093
     - 2.470 / 0.028
     - 1.633 / 0.023
     - 1.683 / 0.022
   * - ``rmii_ref``
     - 3.793 / 0.464
     - 4.553 / **0.903**
     - 2.028 / 0.235
     - 1.323 / 0.152
     - 1.341 / 0.117
   * - ``aon_clk``
     - 2.315 / 0.021
     - 2.647 / 0.030
     - 1.271 / 0.014
     - 0.849 / 0.012
     - 0.866 / 0.010
   * - ``core_clk`` against ``axi_clk``
     - 0.087
     - 0.230
     - 0.038
     - 0.024
     - 0.004
   * - compact, ``core_clk``
     - 4.742 / 0.572
     - 5.583 / **0.870**
     - 2.556 / 0.296
     - 1.662 / 0.179
     - 1.685 / 0.173
   * - ``axi_clk``
     - 4.279 / 0.062
     - 4.817 / 0.085
     - 2.346 / 0.040
     - 1.551 / 0.030
     - 1.598 / 0.028
   * - ``rmii_ref``
     - 3.224 / 0.328
     - **3.546** / 0.411
     - 1.742 / 0.171
     - 1.159 / 0.120
     - 1.198 / 0.111
   * - ``aon_clk``
     - 2.151 / 0.037
     - 2.403 / 0.045
     - 1.185 / 0.024
     - 0.796 / 0.020
     - 0.817 / 0.019
   * - ``core_clk`` against ``axi_clk``
     - 0.135
     - **0.328**
     - 0.058
     - 0.032
     - 0.009

The trees slow by 13 to 20% from ss 100 C to ss -40 C. In release 2.1's outline the ``rmii_ref`` skew doubles:
about 400 transmit registers sit behind two ``clkbuf_8`` stages driving 0.12 to 0.15 pF, which slow by a quarter
when cold, while the earliest sinks (the lockup latches and the receive FIFOs) hang on light branches. The compact
``core_clk`` tree spreads the same way, and its ``rmii_ref`` goes to 3.546 ns. The ``core_clk`` to ``axi_clk``
difference grows because the two trees are balanced at ss 100 C and the heavier ``core_clk`` tree slows more.

Receive pins and hold buffers
-----------------------------

.. list-table:: Least hold slack of the 28 receive pins, both modes (make hold-report, ns)
   :header-rows: 1

   * - corner
     - release 2.1's outline
     - compact
   * - ss 100 C
     - +0.092 (``rmii_rx_er[3]``, func)
     - +0.390 (``rmii_rx_er[4]``, func)
   * - ss -40 C
     - **-0.418** (``rmii_rx_er[3]``, func), 26 of 28 pins below zero
     - +0.085 (``rmii_crs_dv[5]``, func)
   * - tt 25 C
     - +0.231 (``rmii_crs_dv[4]``, shift)
     - +0.183 (``rmii_crs_dv[5]``, shift)
   * - ff -40 C
     - +0.150 (``rmii_crs_dv[4]``, shift)
     - +0.068 (``rmii_crs_dv[5]``, shift)
   * - ff 100 C
     - +0.106 (``rmii_rx_er[6]``, shift)
     - **-0.039** (``rmii_rx_er[4]``, shift), 11 pins below zero

The receive tree of release 2.1's outline grows from 3.53 to 3.74 ns at ss 100 C to 3.97 to 4.24 ns at ss -40 C,
while the delay cells in front of the registers gain about 0.02 ns each, as the review expected. The hold-buffer
classes are release 3.0's (0.828% and 0.750% of the standard-cell area, under 8% in every class); what changes at
the new corners is only which corner binds each buffer. The sign-off command reads -0.003 ns for the compact shift
hold at ff 100 C, the project's report -0.039 ns on the flow's extraction.

Ports and hand-off models
-------------------------

``make port-report`` gives the margins left at each port group. Between ss 100 C and ss -40 C the host inputs at
83.3 MHz fall from +0.992 to +0.432 ns (compact +1.074 to +0.163), the RMII transmit setup at 75 MHz from +2.251 to
+1.198 ns (compact +1.972 to +1.648), and the functional receive hold from +0.092 to -0.418 ns in release 2.1's
outline (compact +0.390 to +0.085). Between ff -40 C and ff 100 C the transmit output hold grows (+0.087 to
+0.155 ns, compact +0.085 to +0.205), the shift holds of the AXI, sideband and scan inputs shrink by 0.02 to
0.10 ns, and the compact receive shift hold goes from +0.068 to -0.039 ns.

Views written at all five corners from the released databases pass the integration check at both grades in both
outlines, at most 7 ps optimistic (compact, ss -40 C) and up to 0.260 ns pessimistic at an input's hold; the three
broken inputs are still rejected. The check passes where the port report fails because its wrapper registers sit at
the mean insertion, not at the board's 3 ns.

Against the estimates
---------------------

.. list-table:: Measured against the estimates of the specification (*Temperature range*)
   :header-rows: 1

   * - figure
     - estimate
     - measured
   * - release 2.1's outline, setup at ss -40 C, 83.3 MHz
     - about -0.9 (-0.85 to -1.05)
     - -1.299
   * - release 2.1's outline, setup at ss -40 C, 75 MHz
     - about +0.4
     - -0.006
   * - compact, setup at ss -40 C, 83.3 MHz
     - about -0.45 (-0.4 to -0.6)
     - -0.932
   * - release 2.1's outline, receive hold at ss -40 C
     - -0.07 to -0.41
     - -0.246 (sign-off), -0.418 (hold report)
   * - compact, ``rmii_ref`` at ss -40 C
     - 3.51 to 3.59
     - 3.546
   * - compact, ``core_clk`` skew at ss -40 C
     - 0.60 to 0.65
     - 0.870
   * - ``core_clk`` insertion at ss -40 C
     - about 5.4
     - 5.460 and 5.583

The estimates took the worst path as a chain of common gates. The real one is a chain of full adders whose carry
arcs slow more than the median, and its launching register is 0.61 ns later than the capturing one, a skew that
also grows when cold.

Which layouts change
--------------------

Both. Release 2.1's outline misses setup at both grades and receive hold at ss -40 C, and the ``rmii_ref`` skew;
the compact outline misses setup at 83.3 MHz, the ``core_clk`` skew, ``rmii_ref`` insertion and the ``core_clk``
to ``axi_clk`` difference at ss -40 C, and shift hold at ff 100 C. Both miss the slew limit on the scan enable trees
at ss -40 C. None of this can be reached without new masks, so both outlines are rebuilt with repair at both slow
and both fast corners (runs temp1 and following) and signed off again at both grades.
