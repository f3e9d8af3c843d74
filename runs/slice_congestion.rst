Slice congestion before detailed routing
========================================

The slice's global route on the frozen outline (layout of commit 3291a59) ended its first pass with 60 tracks of overflow on 59 gcell edges, and with 28 on 28 edges after the repair on global routes. Detailed routing started from there and closed, but the flow's own rule is to start it with no overflow. Every figure below is the router's: ``GRT-9010`` counts the gcell edges whose demand exceeds the capacity left by the layer adjustments of the route stage (0.30 on M2, 0.20 on M3 and M4, 0.15 on M5). In every run the edges still had free tracks without the adjustments.

Where and why
-------------

The congestion report lists the overflowing edges, all of them horizontal. Plotted over the cell density of the placed slice (``scripts/congestion_map.py``), they lie in three places:

* the 8.64 um channel between the two engine rows, under engines 0 and 1 (x 86 and 116 to 118 um, 45 of the 59 edges),
* the mouth of that channel at engine 0's west edge (x 59 um),
* the 8.64 um channel between the upper engines and the array (x 115 um, y 97 to 102 um).

A cut across the channel between the engine rows at x = 117 um, taken from the routed wires, crosses 337 nets: 149 on M4, 113 on M2 and 82 on M6. Of these, 90 are engine server IDs and 156 join only unnamed cells, most of them the server-address logic that collects all six engines' server IDs and that the placer put in this channel, midway between the pins of the lower and the upper row. Another 43 are the engine bus on its way east to the columns' west edges, and 19 belong to the key store. M1 to M5 are blocked over the engines, so the channel and M6 over the engines are the only horizontal room between x 57 and 187 um.

The cell density shows the other half of the cause. The intake, hasher, key store and dispatch are fed from the descriptor pins on the west edge and lie west of the engines, packed to 55 to 70% in 10 um bins against the placement target of 0.64, while the 55 um east of the engines held almost nothing (472 um2 of cells, 8%). The channel's west mouth at engine 0 is where both meet.

Ideas judged at global route
----------------------------

Runs A to I were made from the same synthesized netlist and engine views, with 4 threads, through the route stage's first global route and its repair, and stopped there. The figures are edges over capacity after the first route and after the repair, and the worst setup slack on global routes after the repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over, first
     - Edges over, repaired
     - WNS repaired
   * - frozen outline
     - none
     - 59
     - 28
     - +31.8 ps
   * - A
     - array raised 4.32 um to the top of the core, channel between engine rows 12.96 um
     - 8
     - 7
     - +25.8 ps
   * - B
     - A, engines 17.28 um east
     - 1
     - 1
     - +18.4 ps
   * - C
     - B, placement density 0.56 instead of 0.64
     - 2
     - 1
     - +28.2 ps
   * - D
     - B, routability-driven global placement
     - 1
     - 1
     - +18.4 ps
   * - E
     - C, soft blockage 3.24 um wide along each engine's west edge
     - 1
     - 0
     - +30.0 ps
   * - F
     - E, the 4.32 um split between both engine channels (10.80 um each)
     - 2
     - 1
     - +29.0 ps
   * - G
     - F, placement density 0.50
     - 3
     - 1
     - +12.2 ps
   * - H
     - F, channels in the array 7.08 um instead of 6.0 um
     - 1
     - 0
     - +27.8 ps
   * - I
     - F, 100 rounds of congestion repair instead of 50
     - 2
     - 1
     - +29.0 ps
   * - J
     - H, channels in the array 8.16 um, with the engine views of the ECO stage
     - 2
     - 2
     - +24.6 ps

Raising the array and widening the channel between the engine rows (A) removed the overflow there, and the remaining edges moved to the channels of the array and to the channel above the engines. Shifting the engines east (B) gave the west logic room and cleared the channel's west mouth, but setup lost 13 ps, on a path from a scan lockup latch to an engine's scan input. The lower density (C) spread the west logic and won the time back. Routability-driven placement (D) changed nothing in this router. The blockage along the west edges (E) left one edge above engine 4 in the channel under the array, which the split of the 4.32 um (F) relieved, but the lowest row of the array then held an edge in its channel, where the server-table address logic meets the wrappers. A lower density still (G) lost 16 ps, and more rounds of repair (I) gave the same route as F, because the router had stopped before its limit. Wider channels in the array (H) left one edge in the first route, in the channel above engine 4, on an edge with a capacity of 9 tracks where its neighbours have about 25, and none after the repair.

Run J came after the whole flow below and is discussed there. The flow takes H. The positions are derived in the floorplan description (Slice, SRAM array and Engines).

Result in the whole flow
------------------------

``make layout THREADS=4`` from an empty build folder on commit 1d86cac (which also adds the ECO stage, whose three hold buffers in the engine changed the engine's views) gives the figures below. The two pictures are drawn by ``scripts/congestion_map.py`` from the placed slice and the first global route's report: cell density in grey, memories in blue, engines in green, each overflowing gcell edge as a red square.

.. list-table::
   :header-rows: 1

   * -
     - Frozen outline (commit 3291a59)
     - Commit 1d86cac
   * - edges over capacity, first global route
     - 59 (60 tracks)
     - 1 (1 track)
   * - edges over capacity after the repair on global routes
     - 28
     - 1
   * - die area above 100% of what detailed routing can fill
     - 1.7%
     - 1.3%
   * - WNS on global routes after repair
     - +31.8 ps
     - +23.7 ps
   * - final WNS / hold (flow)
     - +43.3 / +13.8 ps
     - +27.4 / +14.3 ps
   * - router violations after detailed routing
     - 0
     - 0

.. image:: images/slice_congestion_before.png
   :width: 45%

.. image:: images/slice_congestion_after.png
   :width: 45%

Still open
----------

One gcell edge stays over its adjusted capacity by one track, in both the first route and the route after repair: a vertical edge in the central channel of the array's lowest row (x 120 to 125 um, y 123 um), where the server-table address logic meets the wrappers of ``g_sram[3]`` and ``g_sram[4]``. The edge still has free tracks without the layer adjustments, and detailed routing ended with no violation. Run J, with the array's channels at 8.16 um, cleared that edge but left two horizontal edges at full use in the engine channels, so the last edge moves with every change rather than following one cause. Global routing with no overflow at all is therefore still open, with this figure.
