route2 and route3: global routing of the present placement
==========================================================

route2: the flow's placement
----------------------------

Global routing of the placement with MAC regions stopped with GRT-0116, and it does the same on the placement
database alone, before the clock tree:

.. code-block:: text

   [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 1466% near (772.8, 414.0) um.
   [WARNING GRT-1285] 3617 nets must cross the edge of the area from (772.8, 0.0) to (1131.6, 1324.8) um, but at
   these settings the router counts 2583 tracks across it ... Macros there: u_lookup.table_high.macro,
   u_lookup.table_low.macro, u_queue_manager.link_memory.macro.

The west band holds 18,600 cells (the MACs, their FIFOs and the logic that follows them), the 70 um between the band
and the centre column is 50% filled, and each 60 um channel between the column's macros holds about 1,400 cells, so
the nets between the band and the centre logic have only the strip under the column and the filled channels to
cross. The route stage cannot mend this; the placement needs the column's channels kept free (soft blockages, as
between the buffer rows) and room for the band's nets to reach the centre.

route3: the same netlist placed without regions (scratch)
---------------------------------------------------------

To see the rest of the flow on the present netlist, the stitched database was placed again by the flow's placement
script with the regions removed. Global routing then overflowed only at the east mouth of the channel between the
two address table macros:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1214.4, 869.4) (1242.0, 897.0) um: 208% of what detailed routing can fill;
   1.1% of the die is above 100%.

With congestion allowed for this scratch run only, detailed routing started from 25,132 violations and was at
9,440 after six iterations (four minutes). The same channel was the tightest spot of the trial placement too (113%),
so the channels of the centre column need the same soft blockages as the buffer rows.

Soft blockages over the column's channels (scratch)
---------------------------------------------------

Soft blockages over the two 58 um channels between the column's macros, placed again by the same script and routed
globally on the placement (no clock tree):

.. list-table::
   :header-rows: 1

   * - placement
     - die over capacity
     - tightest gcell
   * - regions, no channel blockages
     - 13%
     - 1,466% at 772.8, 414.0 um
   * - regions, channel blockages
     - 14%
     - 2,041% at 772.8, 414.0 um
   * - no regions, no channel blockages
     - 1.1%
     - 208% at 1,214.4, 869.4 um
   * - no regions, channel blockages
     - 2%
     - 203% at 1,186.8, 1,324.8 um

Keeping cells out of the channels does not help: the demand is the nets that pass the column from west to east, and
with the regions the strip under the column (417 um high) is the only way out of the west band. The fix lies in the
floorplan (wider channels in the column, or fewer nets across it), which was not tried further here.
