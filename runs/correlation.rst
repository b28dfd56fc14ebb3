Estimated against extracted slack (corr-1 to corr-5)
====================================================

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

Route-22 against OpenROAD's extraction (corr-3 to corr-5)
---------------------------------------------------------

Route-22, the full layout of the RTL with the constant commit, is the first layout whose correlation extracts with OpenROAD, as sign-off does. With the table's scales derived again on it, every layer's R and C is within 1% of the table, but only 91.5% of the 1,000 worst endpoints are within 0.288 ns (largest 0.577 ns, mean -0.088 ns). Of the 85 misses, 79 are pessimistic.

The misses were split by moving one class of nets at a time from the extraction into the estimate and timing again, with the extraction's couplings taken to ground as the timer takes them. With no class moved the slack equals the estimate, and with all moved the extraction, each within 0.5 ps. The class that gives most of a miss counts it:

.. list-table::
   :header-rows: 1

   * - class of net
     - misses (pessimistic, optimistic)
     - mean difference (ns)
     - share of the summed difference (-29.44 ns)
   * - 12 pins or more, on its guides' layers (the reset tree into the quad table, bank write data selects)
     - 36 (36, 0)
     - -0.446
     - 42.8%
   * - met1 and met2, under 12 pins, on its guides' layers
     - 24 (24, 0)
     - -0.367
     - 24.3%
   * - detailed route below its guides' layers
     - 12 (9, 3)
     - -0.167
     - 11.4%
   * - detailed route above its guides' layers
     - 7 (6, 1)
     - -0.291
     - 10.9%
   * - clock nets
     - 5 (3, 2)
     - -0.045
     - -1.4%
   * - met3 and met4, on its guides' layers
     - 1 (1, 0)
     - -0.292
     - 7.1%
   * - under 10 um
     - 0
     - 
     - 3.4%

The first two classes, and the short nets, have one cause. The router's estimator foretells the router's own extraction, not OpenROAD's. Its capacitance is within 3% of the router's extraction on nets that keep their guides' layers (1.000 on met1 and met2, 0.987 under 10 um), and the router's extraction is 17% over OpenROAD's on met1 and met2, 33% on short nets, 11% on nets of 12 pins or more and 18% on clock nets. Per net, the estimate was 1.22 times the extraction on met1 nets under 30 um and 1.05 over 300 um, 1.17 and 1.06 on met2, and 0.97 on long met4, with no region of the die standing out. The excess sits on short wires and at pins, so nets of 12 pins and more gained most. The reset tree into the quad table, a chain of 17 cells whose last six nets have 13 to 18 pins, read 0.39 to 0.46 ns pessimistic at its 28 recovery checks. The older engines that the router offers for its forecasts were no closer to OpenROAD (1.24 on short nets).

The estimator's capacitance is linear in each layer's coupling and fringe columns of the rules: halving one layer at a time gave every net's share on that layer, and these shares foretold corr-3's estimate of every net on the worst paths exactly. The estimate was then given a copy of the slow rules with each layer scaled by a least-squares fit of the relative error of the nets that keep their guides' layers. Corr-3 fitted the 17,825 such nets of 100 um and more, and corr-4 all 62,115 of 10 um and more. The extraction keeps the kit's rules, and the table is not changed. Since a fit on one layout may follow its detailed route, route-22's placement was also routed again in detail (without the ECO) and judged with each estimate. Corr-5 routed it without the router's choice of layers by slack:

.. list-table::
   :header-rows: 1

   * - run
     - estimate's scales (met1, met2, met3, met4)
     - within 0.288 ns
     - largest (ns)
     - mean (ns)
     - misses (pessimistic, optimistic)
     - clock arrival, estimated / extracted (ns)
     - worst extracted setup slack (ns)
   * - route-22
     - 1, 1, 1, 1
     - 91.5%
     - 0.577
     - -0.088
     - 85 (79, 6)
     - 5.254 / 5.346
     - 0.487
   * - corr-3
     - 0.919, 0.851, 1.010, 1.104
     - 96.5%
     - 0.384
     - -0.024
     - 35 (24, 11)
     - 5.330 / 5.346
     - 0.487
   * - corr-4
     - 0.885, 0.844, 1.016, 1.102
     - 98.3%
     - 0.404
     - -0.009
     - 17 (5, 12)
     - 5.331 / 5.346
     - 0.487
   * - route-22 routed again
     - 1, 1, 1, 1
     - 91.7%
     - 0.583
     - -0.093
     - 83 (82, 1)
     - 5.252 / 5.352
     - 0.546
   * - route-22 routed again
     - corr-3's
     - 96.9%
     - 0.483
     - -0.028
     - 31 (24, 7)
     - 5.329 / 5.352
     - 0.546
   * - route-22 routed again
     - corr-4's
     - 96.5%
     - 0.509
     - -0.013
     - 35 (22, 13)
     - 5.329 / 5.352
     - 0.546
   * - corr-5, routed again without layers by slack
     - corr-4's
     - 89.3%
     - 0.734
     - +0.078
     - 107 (0, 107)
     - 5.328 / 5.369
     - 0.278

Corr-3's report::

    met1 3759 1.6647 1.6688 1.002 0.1784 0.1786 1.001
    met2 5099 1.6647 1.6758 1.007 0.1741 0.1742 1.000
    met3 537 0.2322 0.2343 1.009 0.2070 0.2071 1.001
    met4 916 0.2322 0.2326 1.002 0.1754 0.1755 1.001
    largest_difference_ns 0.384
    mean_difference_ns -0.024
    within_limit 0.9650

Of the three, corr-3's scales gave the smallest largest difference on both routes and fewer optimistic misses than corr-4's, whose lead on route-22 did not hold on the second route. Of corr-3's 35 misses, 24 are pessimistic: 17 reset recovery checks of the quad table (0.297 to 0.309 ns), six of bank 1's write data registers and one export header. The nets of 12 pins and more still give -5.12 ns of the summed -3.65 ns, since no scale of a layer can take off a part that sits at pins without taking it off the long wires too. The other 11 misses are optimistic: four texel return registers of slice 3, ``pa_op_tag[3]`` and ``[4]``, ``rop_data[208]`` and ``[223]``, and three single ones, and the nets that the detailed router lays above their guides' layers give +3.29 ns. The detailed router chooses layers by slack, and it laid 19 to 25% of the long nets whose guides are on met1 and met2 on met3 and met4, whatever their length. On slice 3's texel return, five of the six 300 um repeater hops along the west strip are guided on met2 and run on met4 (net19021: 540 against 113 ohm, 35.1 against 50.8 fF). No scale of the estimate can tell these nets from the others. Corr-5 took that choice away from the router, and the worst extracted slack fell by 0.27 ns while the estimate turned optimistic at 107 endpoints, so the layer choice stays and this class stays in the estimate.

Corr-3's scales were then taken into a full run on the release's table (route-25, ``runs/release_14.rst``). There the global-route stage read its worst setup slack at -0.058 ns, on the long path from ``tx_ret_tag[10]`` into the texture path, against +0.159 ns with the kit's rules (route-23), and that run's ECO did not complete, so no final layout was measured with the scaled estimate. The scaled rules are not used in release 1.4, and the estimate stays the kit's rules.

Not run: the ECO and sign-off with the scaled estimate. The same estimate drives the global-route stage's repair, which on the final layout reads 0.026 ns more setup slack than before (0.465 to 0.491 ns, against 0.487 extracted), so it will stop a little earlier, and its hold reading at the fast corner falls from 0.072 to 0.063 ns. Overflow does not depend on the estimate, but the cells of that repair do. The scales come from route-22 alone, and the next full run must measure them again.
