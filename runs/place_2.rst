Placement at three threads (place-2)
====================================

This run placed the netlist of synth-2. The floorplan script sized the outline from the scan-swapped cell area (1.313 mm2) at 55% starting utilization: 2328.52 x 2913.12 um, 6.783 mm2, starting at 54.8%, with a north band of 450 um at 61% density and channels of 73 to 76 um. The column gaps carry a placement density limit, so logic sits in the channels, strips and band, where it can leave horizontally.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1 (n = 4)
     - place-2 (n = 3)
   * - die
     - 6.999 mm2, starting at 55.8%
     - 6.783 mm2, starting at 54.8%
   * - setup WNS, ss_100C_1v60, ideal clocks
     - -1.44 ns
     - +0.27 ns
   * - density, channels
     - 0.68 to 0.70
     - 0.74 to 0.85
   * - density, north band
     - 0.74
     - 0.71
   * - density, strips
     - 0.74 to 0.75
     - 0.76 to 0.80
   * - density, column gaps
     - 0.70
     - 0.41
   * - scan chains
     - 24 of 1,459 to 1,461 flops
     - 24 of 1,345 to 1,353 flops

The worst placed paths end at the vertex pick qualification (``u_vertex.u_vertex_seq.eligible``, +0.27 ns) and at the reset pins of the vertex fetch buffer (+0.31 ns on the asynchronous-reset group). The specification's margin after placement is 12% of the period (+1.15 ns), so it is not met yet. The issue's bar of no worse than -0.48 ns at placement is met.

The early sign-off on ``3_place.def`` passes lock, placement (taps, 119,005 cells), exceptions, constrained and sdc, and the floorplan check passes all six of its rules. The equivalence checker proves the placed database (scan flops, 24 chains, ``scan_en`` held at 0) equal to the RTL in 20 s.

Not judged in this run: clock trees, hold, global and detailed routing. The global route of the earlier placements overflowed, and the channels of this one are denser, so routability is the open question that the next runs must answer.
