The quad table's hot spot (quad-1 to quad-8)
==============================================

Route-18, the layout of release 1.1, leaves 1,172 gcell edges over capacity after the repair on its global route, 105% at worst, nearly all of them around x 950 to 1,100 um and y 2,400 to 2,850 um in the pixel control region. The nets through those gcells were read from the congestion report and sorted by the units of their pins, and the nets that cross the line x = 1,000 um inside the region were counted the same way:

.. list-table::
   :header-rows: 1

   * - nets
     - through the worst gcells above the region's foot (200 most listed)
     - across x = 1,000 um, y 2,440 to 2,900 um (939)
   * - quad table alone
     - 35
     - 351
   * - quad table with the sequencer
     - 11
     - 203
   * - sequencer alone
     - 5
     - 66
   * - quad table with the texture or operand path
     - 12
     - 89
   * - bank 3 and its slice (rows at the region's foot)
     - 76
     - 34

Most edges over capacity are horizontal (met1 and met3 carry every horizontal wire, and met4 stays at about 20% of its tracks). The quad table's 17,000 cells are mostly flops, which the placer spreads over x 575 to 1,270 um, and its read and decode logic stands on the side that faces the sequencer and the texture and operand paths, with up to twice the logic per area of the flop part. The hot spot lies on that side. Each unit's cells at global route run at 0.45 to 0.55 of the area throughout the region, so the overflow comes from the wires of that logic and not from a dense corner.

All runs start from route-18's floorplan and netlist and are judged at global route. The three figures are the setup slack after placement, tree and global route, against the stage margins of +1.154, +0.769 and +0.481 ns.

.. list-table::
   :header-rows: 1

   * - run
     - change against route-18
     - setup (ns)
     - global route: edges over, tightest
   * - route-18
     - none
     - +1.340 / +1.031 / +0.626
     - 1,172, 105%
   * - quad-1
     - the region in three fenced columns by data flow from the quad ports on the west edge: quad input, header queue, export and registers (with the core west of the program RAM), then the quad table with the sequencer over the region's full height, then the texture and operand paths and the write arbiter at the first column gap
     - +1.308 / +0.973 / -0.340
     - 5,220, 112%
   * - quad-2
     - quad-1's west column, and east of it the bank-facing units (texture and operand paths, write arbiter) in a fenced row at the region's foot under the quad table and sequencer
     - +0.604 / +0.673 / +0.115
     - 4,668, 111%
   * - quad-3
     - the bank-facing units in a fenced row at the foot across the region, every other unit above them
     - +0.428 / +0.419 / +0.378
     - 6,214, 114%
   * - quad-4
     - quad-2 with the sequencer in a row of its own under the program RAM
     - +0.820 / +0.581 / +0.440
     - 7,158, 152%
   * - quad-5
     - the region also takes the core west of the program RAM (design review row ap), with no fence inside it
     - +0.417 / +0.527 / -0.045
     - 2,715, 109%
   * - quad-6
     - routability-driven global placement, which inflates the cells where the estimated routes overflow
     - +0.290 / +0.155 / +0.061
     - 1,262, 104%
   * - quad-7
     - a placement blockage of 38% density over the hot spot (x 900 to 1,250 um, y 2,430 to 2,900 um)
     - +0.865 / +0.974 / -0.321
     - 1,477, 110%
   * - quad-8
     - a placement blockage of 35% density over x 850 to 1,300 um, y 2,430 to 3,000 um
     - +0.624 / +0.706 / +0.583
     - 1,079, 112%

Every arrangement moved the hot spot with the quad table's logic and none removed it. Fences between the quad table and the units that it talks to (quad-1 to quad-4) turned their links, 640 nets to the texture path, 403 to the operand path and 1,992 between the table and the sequencer, into wires across the fence edges, and the overflow grew four to six times. Ordering the region by data flow as rows (quad-2 to quad-4) moved the crossing to the rows' shared edge, where it overflowed on met2 as well. A larger region without fences (quad-5) cost 0.92 ns of setup after placement and still overflowed at x 700 to 900 um. Routability-driven placement (quad-6), which release 1.1 never reached because the tree stage stopped (band-10), came to 1,262 edges at 104% but left every stage margin missed. Density caps over the hot spot (quad-7, quad-8) pushed the logic out of the box, and the hot spot formed again beside it, 112% at worst.

Route-18's arrangement therefore stays. Its overflow is 5% over the capacity that the layer adjustments leave on each edge, the router reports free tracks on every such edge, and its detailed route has no violation. The cause lies in the quad table's structure: each of its 16 slot groups takes 128 bits of slot numbers, issue fields and configuration and returns 32 bits of offers, members, masks and program counter, and the returns of all 16 groups meet where the table faces the sequencer and the texture and operand paths. Choosing inside each group, so that fewer bits leave it, would cut those wires. That is an RTL change, which this release does not take.

Not run: detailed routing and sign-off on quad-1 to quad-8, since none reached the margins at global route with fewer edges over capacity at a lower peak.
