Estimated against extracted slack (corr-1 and corr-2)
=====================================================

``make correlation`` compares, at the 1,000 worst endpoints of the final layout, the setup slack estimated on the global routes with the slack extracted from the detailed routes. Route-18, the layout of release 1.1, had 91.6% of them within 0.288 ns (3% of the period), the largest difference 0.894 ns, and its median register clock arrived 0.573 ns later in the estimate than extracted.

Each of route-18's 84 misses was split into its clock part (capture less launch, net by net) and its data part (driver and wire delay, net by net), from the estimated and the extracted path to the endpoint, and each net was set against its guides, its detailed wires and its extracted R and C. The parts add up to the difference within 1 ps. The class that explains most of a miss counts it:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - share of the summed difference
   * - clock arrival: long trunks estimated on met1 and met2, where the detailed router lays them on met3 and met4
     - 26
     - 28%
   * - a layer other than the guide's in the detailed route (16 faster, 9 slower)
     - 25
     - 32%
   * - the global route's overflow in the pixel control region (all quad table misses, optimistic)
     - 18
     - 23%
   * - capacitance set by local wire density
     - 8
     - 13%
   * - short nets priced at whole gcells (under 10 um at 1.6 times their extracted capacitance)
     - 5
     - 3%
   * - detour of the global route against the detailed one
     - 1
     - 2%
   * - nets added or changed by the ECO, via resistance
     - 0
     - about 2% inside other classes

The global router had no clock layers, so it laid long trunks on met1 and met2 (one trunk had 1,359 um of guide on met2 and 1,356 um of wire on met4, 2,367 ohm estimated against 394 ohm extracted), and 0.54 ns of the 0.573 ns of clock arrival sat in the 187 trunk nets. The clock line of the RC table does not apply to nets estimated on global routes, which are priced by their guides' layers. Every ECO net has guides, and via resistance is under 1 ps a stage.

Three fixes were made at their causes, each judged on the final layout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - within 0.288 ns
     - largest (ns)
     - clock arrival, estimated less extracted (ns)
     - setup after global route / final (ns)
     - edges over capacity
   * - route-18
     - release 1.1
     - 91.6%
     - 0.894
     - +0.573
     - +0.626 / +0.468
     - 1,172
   * - P1 (from route-18's tree)
     - clock trunks held to met3 and met4 in global routing
     - 68.7%
     - 0.931
     - +0.090
     - +0.671 / +0.383
     - 990
   * - P2 (from route-18's tree)
     - the global-route stage and the correlation estimate from the kit's extraction rules
     - 97.5%
     - 0.482
     - +0.055
     - +0.520 / +0.185
     - 1,068
   * - P1 and P2 (from route-18's tree)
     - both
     - 98.9%
     - 0.944
     - +0.037
     - +0.438 / +0.478
     - 1,101
   * - route-19
     - the RAM clock chains of design review row ah, on release 1.1's flow
     - 90.8%
     - 0.927
     - +0.543
     - +0.617 / +0.441
     - 1,049
   * - corr-1 (from route-19's tree)
     - P1 and P2
     - 96.5%
     - 0.579
     - +0.031
     - +0.490 / +0.225
     - 1,056
   * - corr-2 (from route-19's tree)
     - corr-1 with the constraints read again on the estimated wires in the global-route stage and the correlation, and on the extracted wires in the correlation
     - 95.0%
     - 0.604
     - +0.037
     - +0.486 / +0.449
     - 1,062

With the trunks on their layers (P1) the clock comes right, but the pessimism of short nets, which the late clock had hidden, takes over on the vertex file's gate enables. The extraction rules (P2) remove it: nets under 10 um go from 1.6 to 0.97 times their extracted capacitance. They also remove every optimistic miss of the quad table. The rules hold one set of wires for both corners, so they serve the global-route stage, which repairs setup only, and the correlation. With the rules in every stage from placement, the placement and global-route margins were missed and the overflow doubled (2,786 edges), so the other stages keep the table.

Port budgets count from the register nearest the mean clock arrival, which the signoff helper chooses when the constraints are read. The global-route stage and the correlation had read them before any parasitics, so a port path of the texture return read 0.279 ns there and 0.561 ns with the constraints read again on the wires, as in the ECO and at sign-off. Corr-2 reads them again, and its ECO ends 0.224 ns better than corr-1's. Its setup after global route stays over the margin.

Two further fixes for the layer class were tried on route-18 and not taken: holding the 751 nets over 800 um to met3 and met4 before global routing kept 99.8% of their wire there and gave 98.3% within, but the final setup fell from +0.676 to +0.326 ns; a met2 adjustment of 0.5 gave 97.5% and 3,081 edges over capacity.

Route-20, the whole flow of commit 1ff6c09 from synthesis at eight threads, gives the same layout as corr-2 to the last figure (95.0% within, largest 0.604 ns, every layer within 3.8% of the table), and is the layout of release 1.2.

All of corr-2's 50 misses are pessimistic: 24 reset and set recovery checks of the vertex sequencer, 14 registers of pixel slice 2 on the texture return, 6 of bank 0, two ``pa_op_tag`` outputs and four single ones. They were split again by swapping one class of nets at a time from the extraction into the estimate and timing again (the split adds up to the estimate and the extraction exactly):

.. list-table::
   :header-rows: 1

   * - class
     - share of the summed difference (-17.03 ns)
     - main cause of
   * - same layers as the guide, capacitance estimated high
     - 55.6%
     - 38 endpoints (all 24 recovery checks, 8 of slice 2)
   * - guide on met1 or met2, detailed route on met3 or met4
     - 40.0%
     - 7
   * - guide on met3 or met4, detailed route lower
     - 16.8%
     - 5
   * - clock nets
     - -8.6%
     - none
   * - short nets, detours and the interaction of classes
     - -3.9%
     - none

On these paths the estimate from the rules puts 12% more capacitance than the extraction on wires of the same layers and length (one slice 2 net: 283 um of met3 guide, 278 um of met3 wire, 101 against 100 ohm and 47.8 against 37.8 fF). Over the design the median is 1.05 on met1, 1.08 on met2, 1.09 on met3 and 1.02 on met4, and repeater chains of 280 to 550 um hops add it up stage by stage. A per-layer correction of the rules' estimate would mend the first class, but the estimator takes no scale with its rules: a layer table marked as fitted and the table's crowding factors left this net at 47.8 fF on route-20, and a plain layer table set after the rules ends them. The layer changes come from the detailed router, which swapped layers between long nets both ways (3,651 up, 4,917 down) while met1 and met2 kept the same share of wire. Holding long nets to their layers was the fix tried above.

Not run: sign-off on P1, P2, corr-1 and corr-2, and fast-corner hold on estimates from the rules before routing.
