First placement (place-1)
=========================

The first placement used the synthesized netlist of the whole RTL at VERTEX_THREADS = 4 (88,713 cells, 35,062 flops) on the designed floorplan, with scan flops swapped and 24 chains stitched by location.

Outline and thread count
------------------------

With every flop at its scan twin the cell area is 1.456 mm2. At 55% starting utilization of the area outside the RAMs and the keep-out, that needs a 2372.68 x 2967.52 um die, 7.041 mm2, over the 7 mm2 limit. The floorplan script capped it at 2367.16 x 2956.64 um (6.999 mm2), which starts at 55.8%. The outline under 7 mm2 at 55% ranks first when the thread count is chosen, so VERTEX_THREADS was set to 3 for the next runs. Three threads also leave the north band about a quarter smaller.

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ss_100C_1v60, ideal clocks
     - -1.44 ns (TNS -32 ns)
   * - cell area growth in timing-driven global placement
     - 30.7%
   * - buffers added by design repair
     - 3,175
   * - density by region
     - channels 0.68 to 0.70, north band 0.74, strips 0.74 to 0.75, column gaps 0.70
   * - global-route estimate
     - 82.5% average use, met3 98%, 74% of the die over capacity
   * - wire length, routed estimate and HPWL
     - 18.6 m and 11.0 m

The synthesized netlist of this run still missed its clock by 4.85 ns (the pixel issue stage was being reworked), which explains most of the area growth in timing-driven placement. The congestion report showed horizontal overflow in tiles over RAM edges beside the 60 um column gaps, where the tiles have no horizontal capacity. Logic placed in the column gaps and strips must leave them sideways through RAM-blocked tiles, and the quad table's nets were among the worst. The global-route estimate put the design at about twice what the area outside the RAMs can carry on met1 to met4, so this placement could not be routed.

What followed: the thread count above, the pixel issue-stage rework, and placement with the column gaps kept for vertical wiring (see the next placement records). Not checked in this run: clock tree, hold and detailed routing.
