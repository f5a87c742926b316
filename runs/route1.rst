route1 and eco1: first routed pass
==================================

Placement and tree: tree4 on the trial placement. The whole back half ran through make (cts, route, eco, views,
gds, picture) on 8 threads in about eight minutes.

Global route
------------

Adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4. The router ended with 810 gcell edges over the adjusted
capacity by 1,304 tracks, each with free real tracks, so no edge is over the real capacity:

.. code-block:: text

   [INFO GRT-9010] 810 gcell edges exceed the adjusted capacity by 1304 tracks; all have free tracks.
   Total          3211923        599377           18.66%             7 /  3 / 1304
   [INFO GRT-9011] Tightest area (1214.4, 828.0) (1242.0, 855.6) um: 113% of what detailed routing can fill

The tightest gcells lie at the mouth between the address table macros and the centre logic (x = 1,190 to 1,250 um),
where the ingress, lookup and MAC receive logic of the trial placement crowd together.

Repair, antennas and detailed route
-----------------------------------

Repair on the global routes added 1,973 hold buffers to reach the 0.1 ns margin at ff. Antenna repair found 353
violations and added 129 diodes and 95 repeaters; eight nets into SRAM address pins kept a side-area violation on
met4, which detailed routing then cured. Detailed routing ended with no violation after five iterations, and
``check_antennas`` found none. 10,811 decap cells went in before detailed routing.

.. list-table:: Slack on extracted wires (ns)
   :header-rows: 1

   * - scene
     - after route: setup
     - hold
     - after eco: setup
     - hold
   * - func, ss, max RC
     - +1.191
     - +0.507
     - +1.190
     - +0.609
   * - func, ff, min RC
     - +4.979
     - +0.009
     - +4.980
     - +0.140
   * - shift, ss
     - +12.761
     - +0.546
     - +12.758
     - +0.609
   * - shift, ff
     - +17.526
     - +0.117
     - +17.526
     - +0.142

The 0.1 ns hold margin of the global-route repair came down to 9 ps at ff once extracted, so the margin is spent on
the difference between estimate and extraction; the ECO round (543 hold buffers, 15 nets rerouted) put 0.14 ns back.
TNS is zero in every scene. No sign-off run has been made on these layouts, since the placement was a trial.
