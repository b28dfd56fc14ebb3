Release 1.6 flow runs (late-1 to route-35, adj-2, exp-long)
===========================================================

Release 1.6 lays release 1.5's RTL out again with the same limits, constraints and testbench. Route-34, release 1.5's layout, missed the setup margin after global route (-0.216 ns against +0.481 ns) that release 1.4 had met, and its endpoint correlation fell to 93.4% within 0.288 ns. The trials below started from route-34's clock tree database (``4_cts.odb``), since placement and tree met their margins, and were judged at global route before any of them was routed in detail.

Cause
-----

The global route of route-34 listed 2,690 gcell edges over capacity, 2,166 of them in the box from (650, 2400) to (1100, 2850) um over the quad table's read and decode logic. Of the 6,050 nets through those edges, 5,921 (269 of them clock nets) have every pin inside the pixel control region, 85 run south and 44 east, so the overflow is the region's own wiring. The nets that cross the box were led round it: the last hop of the ``tx_req_ready`` path, from the column-gap mouth at (1262, 2440) um to (915, 2434) um, was routed in 2,298 um (0.444 pF), and a bank 1 write-data repeater net from (896, 2411) to (1091, 1914) um in 3,402 um (0.574 pF). Both nets were laid by the incremental route after the repair, which finds the box's edges full and goes round the whole box.

Route-34's detailed route laid 2.09 horizontal tracks of wire per um of height inside that box (met1 41% and met3 60% of their tracks), against about 2.0 tracks per um (13 to 15 tracks a gcell edge) that the global router allowed there with 0.45 of met1 kept back, and it left no violation. The global router's capacity, not the detailed router's, was short there. ``congestion_route34.png`` and ``congestion_route35.png`` are the congestion maps of both routes after the stage (``make congestion-map``: red horizontal, green vertical, RAMs in blue).

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change from route-34
     - global route: first route, end of stage (ns); edges over
     - detailed route, ECO, final setup / hold (ns)
     - endpoint correlation
     - outcome
   * - late-1
     - the nets of paths under 1.2 ns (before the first route) and under 0.95 ns (after each repair) get a length limit of 1.2 times the half perimeter of their pins and 20 um, so that the router lays them first
     - -1.956, -0.884; 2,808
     - not run
     - not run
     - worse: a repair net of ``rop_data[213]`` took 0.375 pF and 2.67 ns of slew in the incremental route
   * - reroute-1
     - a full global route again after each repair round, in place of the incremental one
     - -2.257, -0.192; 3,565
     - not run
     - not run
     - worse overflow
   * - reroute-2
     - reroute-1 with late-1's limits after each repair
     - -2.257, +0.467; 1,494
     - not run
     - not run
     - under the margin
   * - reroute-3
     - reroute-2 repeated until the slack reaches 0.65 ns, at most four rounds
     - -2.257, then -0.745, +0.591, +0.534, -1.655 (TNS -86.2); 2,942
     - not run
     - not run
     - does not converge: each full route moves other nets round the box
   * - adj-1
     - 0.35 of met1 kept back
     - +0.128, +0.706; 919 (450 after the first route)
     - 0 violations; 1 round, 3,381 cells; +0.274 / +0.080
     - 98.1% within, largest 0.609 ns (``scan_out[14]``)
     - met, less slack than route-35
   * - route-35
     - 0.30 of met1 kept back (commit f0ea810)
     - +0.249, +0.705; 628 (418 after the first route)
     - 0 violations; 1 round, 3,339 cells; +0.403 / +0.083
     - 97.8% within, largest 0.630 ns
     - taken
   * - adj-2
     - route-35 with 0.50 of met2 kept back in place of 0.35, so that long vertical wires would be guided on met4, where the detailed router lays them
     - +0.477; 3,988
     - stopped before detailed routing
     - not run
     - under the margin, and the overflow six times route-35's
   * - exp-long
     - route-35 with every signal net whose pin box spans over 800 um (1,182 nets) held to met3 and met4
     - +0.687; 589
     - 0 violations; 3 rounds, 4,181 cells; +0.350 / +0.083
     - 96.2% within, largest 0.698 ns
     - worse correlation and final slack

The trials of the global-route stage ran on 4 threads with scripts that were not kept. Adj-1 ran ``make final`` on 8 threads and route-35's flow on 6 threads in worktrees, and route-35 was built again by ``make final`` on 8 threads with the same DEF byte for byte; exp-long ran on 7 threads and adj-2 on 6.

The length limits and the full reroutes only moved the detours to other nets, because the box stayed full. Keeping less of met1 back gives the global router the tracks that the detailed router uses there, so no net is led round the box. On route-35 the worst path of the stage is a vertex result input of the north band (+0.705 ns); the paths from ``tx_req_ready`` into the texture path read about +1.2 ns and bank 1's write data +0.720 ns. Of the 34 paths under the margin on route-34 (read again in a timing session on its database), whose routed length was up to 7.5 times their distance (median 1.55), none remains, and the global route's total wire length fell from 14.40 to 13.88 m. The second repair round of the stage did not run, since the first ended over its aim of 0.65 ns. The antenna repair put 185 repeaters and 333 diodes in.

Route-35 against route-34
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-34
     - route-35
   * - setup after placement, tree, global route (ns)
     - +1.350, +0.956, -0.216
     - +1.350, +0.956, +0.705
   * - gcell edges over capacity after the first global route, after the stage
     - 2,793, 2,690
     - 418, 628 (548 of them in the pixel control region)
   * - ECO rounds, cells added, hold buffers
     - 2, 4,025, 3,798
     - 1, 3,339, 3,151
   * - final setup, hold (ns)
     - +0.329, +0.088
     - +0.403, +0.083
   * - hold buffers and delay cells in the final DEF (instances named ``hold`` and ``dly`` masters)
     - 5,733, 26,469 um2
     - 5,070, 23,970 um2
   * - standard cell area without fill, tap, decap and diode cells
     - 1,571,137 um2
     - 1,559,703 um2
   * - endpoints within 0.288 ns, largest difference, misses
     - 93.4%, 0.685 ns, 66
     - 97.8%, 0.630 ns, 22
   * - layer R and C against the table
     - within 6.8%
     - within 6.7% (met4 C 0.933)

The counting of hold and delay cells here takes instance names and masters; release 1.5's record gave 5,921 and 28,351 um2 for route-34 by another count.

Endpoint correlation
--------------------

Of route-35's 22 misses, 15 are pessimistic: seven of bank 3's write data, four of bank 0's and bank 1's addresses and four single registers, whose nets cross the overflow left at the quad table. The seven optimistic ones are two texture request lane registers, three ``scan_out`` ports and two ``rop_data`` ports, where the port budget's reference register is picked anew on each set of wires. The largest, ``u_pixel.u_tex_edge.u_request_lane.out_data[181]`` (+1.823 ns estimated, +1.192 ns extracted), has its worst extracted path down column gap 1/2 through six 300 um repeater hops of ``inv_2``. The global route guides them on met2 and the detailed router lays them on met4 beside a parallel net, 0.066 pF each extracted against 0.043 pF estimated, so each hop is about 0.13 ns slower than estimated. On all long nets (over 250 um) the estimate of net capacitance is 12% under the extraction on met4 (median, 635 nets) and 11% over on met1 and met2. Route-34's 45 request lane misses are down to three.

Exp-long held long nets to met3 and met4, so that their guides take the layers that the detailed router gives them. The correlation fell to 96.2% and 0.698 ns, with 11 ``rop_data`` ports and 7 request lane registers missing, and the final slack to +0.350 ns, so it was not taken. Adj-2 kept more of met2 back, so that the global route would guide long vertical wires on met4 as the detailed router lays them; it ended global route at +0.477 ns, under the margin, with 3,988 edges over capacity, and was stopped there. The largest difference stays over release 1.4's 0.556 ns, at one endpoint, and ``rc_correlation`` stays listed with route-35's figure.

Checks on route-35 (``make flow-check floorplan-check equiv four-state margins correlation views``): EQUIVALENT, four-state passes on the RTL and the netlist, the views agree, every stage margin is met with no margin listed, the floorplan check passes but for the listed outline, and ``rc_correlation_layers`` passes. The whole sign-off ran on the release commit (sign-off-16, ``runs/signoff_16.rst``).

Not done: no placement or floorplan change was tried, since the global route no longer detours the paths of the margin; the counting of the hold classes was not repeated.
