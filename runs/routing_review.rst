Routing review of the floorplan (w21 to w33)
============================================

After route-2 the floorplan was reviewed again for routing, as the Design review document asks for a change of the architecture. The review worked from the requirements, the Specification, the Interface document and the kit's RAM and technology views, with no run record. It counted the wires that every data flow carries across each line between RAM columns and RAM rows, and the wiring of the densest units against the tracks of the regions that hold them. The findings are rows j to r of the Design review document. Thirteen what-ifs on 4 threads then took the flow of commit ec88d1e to global route with the changes below, to check the findings and the smallest change of a target that the review proposes. None of them changes the repository's flow.

Findings
--------

A line across a RAM row meets only the two strips and two column gaps, 271 um of width and about 641 vertical tracks at the router's usual derating. Even with the texture pins placed in the best order, the texture slices of the banks above row 0 and the control wires need 558 of them before any cell in the strips and gaps is counted, and 776 (121%) with those cells. The 802 pixel ALU wires enter 390 um of channels with about 1,146 horizontal tracks, 70% before the channels' own cells and 118% with the cells of grt-3. The four outer channels of 32 to 34 um have 81 to 101 tracks each and must carry about 200 data wires each even with the datapaths sliced by bank, so they need about 110 um each. The middle channel needs about 282 um for the quad table, sequencer and write-back queue control at the 0.5 density that the quad table's own wiring allows. The north band needs about 414 um. That is 1,136 um of height for the band and channels, against 809 um at 6.737 mm2 and 864 um at 7.0 mm2, and a fourth RAM column or rotated RAMs do not fit in a 1.25:1 rectangle under 7 mm2. No floorplan inside the specification's targets was found whose budgets close. The smallest change proposed is an area limit of about 7.6 mm2 at about 1.37:1 (starting utilization about 40%), or about 8.15 mm2 at 1.25:1, together with the bank slices and a quad table that decodes its slot selects at each slot.

What-ifs
--------

.. list-table:: Global route demand against capacity (met1 to met4, and met5 where it carries signals)
   :header-rows: 1

   * - run
     - change from route-2
     - demand (met1 / met2 / met3 / met4 / met5)
     - overflow (tracks)
     - setup WNS after the tree, at global route (ns)
   * - route-2
     - none (6.737 mm2, 54.9%, channels 34, 32, 260, 32, 32 um)
     - 114.8% (152.4 / 117.3 / 116.5 / 78.1)
     - 514,472
     - +0.255, -1.833
   * - w21
     - met5 carries signals too, from the clock-tree database of route-2
     - 104.6% (130.0 / 115.2 / 102.0 / 73.6 / 109.1)
     - 395,855
     - +0.255 (route-2), -1.797
   * - w22
     - die 2321.16 x 3340 um (7.75 mm2, 1.44:1), channels 138, 135, 246, 135, 135 um, band 454 um, and met5 signals
     - 73.4% (90.3 / 80.5 / 82.3 / 47.9 / 53.0)
     - 210,873
     - -0.029, -1.837
   * - w23
     - west pins of the mirrored rows 1 and 3 in the order of their ports (row p below)
     - 114.3% (152.9 / 116.4 / 116.9 / 76.3)
     - 515,361
     - +0.076, -2.793
   * - w24
     - the netlist of the bank-slice trial (w18), die 2352 x 3224 um (7.58 mm2, 1.37:1, 40.4%), channels 110, 108, 287, 108, 108 um, band 409 um
     - 80.5% (101.7 / 82.9 / 87.0 / 52.2)
     - 250,246
     - +0.284, -0.812
   * - w25
     - w24 with one site of placement padding on each side of the 24,211 cells of the quad table and pixel sequencer
     - 84.2% (109.5 / 86.7 / 88.1 / 54.9)
     - 293,371
     - +0.295, -1.480
   * - w26
     - the slice trial's netlist, die 2554 x 3192 um (8.15 mm2, 1.25:1, 34.4%), channels 110, 115, 267, 115, 115 um, band 376 um
     - 70.1% (88.8 / 70.7 / 75.9 / 46.1)
     - 221,706
     - +0.268, -1.666
   * - w27
     - w26 with the netlist of route-2
     - 71.2% (90.8 / 71.5 / 77.5 / 45.9)
     - 234,112
     - +0.231, -2.113
   * - w28, w29
     - w27 and w26 with routability-driven global placement
     - 73.6%, 72.4%
     - 272,901, 242,271
     - +0.235 and -0.190, -2.173 and -1.956
   * - w30
     - w26 with a trial RTL whose quad table decodes its six slot selects at each slot from group and member lines (row m), 76,852 cells
     - 70.0% (89.7 / 70.7 / 76.7 / 43.8)
     - 246,409
     - +0.393, -1.931
   * - w31
     - w24 with the same trial RTL
     - 79.2% (101.4 / 80.7 / 86.4 / 50.3)
     - 238,767
     - +0.328, -1.884
   * - w32
     - w30 with the 4,096 quad header flops, their 128 clock gates and the 2,583 cells of their read multiplexer fenced into the west strip (186 um wide at this die) beside the middle channel
     - 68.1% (85.4 / 69.2 / 75.4 / 43.5)
     - 208,790
     - +0.263, -1.523
   * - w33
     - w32 with two sites of padding on each side of the other 14,123 quad table cells
     - 70.9% (89.9 / 72.9 / 76.0 / 46.0)
     - 241,459
     - +0.268, -1.671

w21 shows that met5 alone does not route the block. met5 itself fills to 109%, and 72.9% of the die stays over capacity, because every wire still enters and leaves the channels through the lower layers. w22, with both a larger die and met5, still leaves 28% of the die over capacity, mostly in the middle channel, the port 1 channel above it and the west half of the north band. w23 checks row p of the review. Its pin order is right for the ports, but it saved 0.5 points of demand, added 889 tracks of overflow and lost 0.18 ns of setup after the tree, so it was not taken. w24 is the review's proposal without the decoded slot selects. Its outer channels are nearly clean, but the middle channel, where the quad table, sequencer and write-back queue are packed at the placement density of 0.62, is over capacity along about 1,000 um (``congestion_w24.png``: red horizontal, green vertical, RAMs in blue), and so is most of the port 1 channel of banks 2 and 3.

w25 to w29 check whether area and placement alone clear those places. Padding the quad table and sequencer (w25) lengthened their wires more than it relieved them, as in wC. At 8.15 mm2, the review's figure for a 1.25:1 rectangle, about a quarter of the die still asks for more than detailed routing can fill, with the slices (w26) or without them (w27). The overflow there sits in the middle channel around the sequencer and the quad table, in the west half of the north band at the vertex file's read multiplexers (row r), and in the first column gap. Routability-driven placement did not inflate any cell and left more overflow (w28, w29). The densest logic of the pixel control and the vertex file, not the outline alone, therefore sets the limit, and a change of targets needs the RTL changes of rows m and n and the placement of row r as well. No run has yet shown that these together route.

w30 and w31 add the decoded slot selects of row m to the slices. Its testbench run gave the same figures and identical test logs as the slice trial, and the sequencer lost 416 registers, but the demand moved by less than 1.3 points and the middle channel still overflows (``congestion_w30.png``: red horizontal, green vertical, RAMs in blue). In the 1,136 x 267 um of the middle channel that overflows in w30, the placer packs 0.211 mm2 of cells, a density of 0.70, and 0.156 mm2 of it is the quad table (12,879 cells), with 0.018 mm2 of the sequencer. The table is a 128 x 54 array of flops with per-slot state logic and two 128-to-1 read multiplexers (header and program counter), and its own wiring, not its select lines, sets the limit. Its 32-bit quad headers are 4,096 of its flops and are read only at export, which the specification makes strictly in arrival order, so a queue in arrival order that needs no random read is the next structural change to weigh. w32 and w33 try that by placement alone. With the headers and their read multiplexer fenced into the west strip, the overflow fell by 15%, but the rest of the table still took 0.146 mm2 of a 0.303 mm2 box of the middle channel (0.69 with the other units), and padding it (w33) again lengthened more wire than it relieved. In every run the horizontal layers carry the load (met1 85 to 90% and met3 75 to 77% at 8.15 mm2) while met4 carries 44 to 46%: a unit of 0.2 to 0.35 mm2 laid along a channel 267 um high runs its broadcast and read wires along the channel. The quad table and sequencer therefore need a region of their own that is closer to square, not a longer channel, which the five rows of three RAMs do not leave at any outline tried.

Conclusion
----------

Routing on met1 to met4 inside the outline that 55% starting utilization gives, under 7 mm2, is not reached, and three different attempts have missed it: the middle-channel floorplan (grt-2, grt-3, route-1, route-2), the bank slices of the pixel datapaths (w18 to w20), and the outline and layer what-ifs up to 8.15 mm2, and 7.75 mm2 with met5 (w1 to w17, wA to wC, w21 to w33). The review shows by count that no floorplan inside those targets has the tracks, so the miss stays listed in ``signoff/pending`` with the figures of route-2, and hand-off goes on from the database of route-2. Closing it needs a change of the targets (the area limit, the starting utilization or the signal layers) together with RTL changes, since no what-if up to 8.15 mm2 routed with the present RTL, with the slices, or with the slices and decoded selects. Beside the slices (rows d to g) and the write-back queue (row n), the quad table and sequencer need a region of their own close to square, or a structure with less wiring per slot, and the vertex file must be placed by bit (row r). That is a new floorplan of the array, for the next review of the plan.

Not run: a detailed route of any of these what-ifs, timing beyond the global route, and the RTL change of row n. The netlists of w24 to w26 and w29 to w33 are trial RTL (slices, and slices with decoded selects), which passed the testbench but had no coverage, mutant or equivalence run, and are not kept in the repository.
