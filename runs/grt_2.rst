Slew limit, middle channel and what-ifs for routing (grt-2)
===========================================================

grt-2 is the flow of commit cc7b920 from synthesis to global route: 76,540 cells, a 2321.16 x 2902.24 um die (6.737 mm2, starting utilization 0.549) and the middle channel. It followed a series of what-if runs on the RTL of commit c04eb17, each taken from synthesis or from the floorplan to global route on 6 to 7 threads, about 5 minutes each. None of them routes.

Cell area
---------

The repair after placement had grown the cells from 1.31 to 1.78 mm2. Its log showed 10,611 slew and 4,772 capacitance violations and 25,540 buffers inserted for them, because the SDC limited every net to 0.5 ns. At the cell library's own 1.5 ns (the RAM pins stay at the RAM view's 0.5 ns):

.. list-table::
   :header-rows: 1

   * - run
     - slew limit
     - buffers for slew and capacitance
     - cells after placement (mm2)
     - channel density
     - global route demand
   * - flow-2
     - 0.5 ns
     - 25,540
     - 1.78
     - 0.77 to 0.85
     - 130%
   * - w1
     - 1.5 ns
     - 8,024
     - 1.45
     - 0.64 to 0.69
     - 126%
   * - w2
     - 1.0 ns
     - 13,040
     - 1.52
     - 0.68 to 0.73
     - 128%

Demand barely moved, so the overflow does not come from the cell area.

Where the wire goes
-------------------

On the placement of w1, nets longer than 200 um carry 8.35 m of the 10.5 m of half-perimeter wire, and 8.5 m of it lies south of the north band. The flops of each pixel unit were spread over the whole pixel area (quad table: standard deviation 698 um in x and 614 um in y; texture path 844 by 891 um), because no channel of 73 um can hold a unit of 0.3 mm2. Every connection of the quad table, whose 8,273 flops and read multiplexers are the largest pixel unit, then crossed channels through the column gaps and strips.

The middle channel (w4, committed) gives the channel between rows 1 and 2 all the spare height (280 um) and keeps the four outer channels at about 32 um. The quad table's spread in y fell from 614 to 364 um and demand from 126% to 114.5%, with 15.7 m of routed wire in place of 17.0 m. Fencing the quad table and sequencer into the middle channel (w3) made timing repair chase a 13.7 ns miss after seven rounds, and it was stopped.

.. list-table:: Global route demand against capacity, met1 to met4
   :header-rows: 1

   * - run
     - change from w4
     - demand
     - wire (m)
   * - w4
     - middle channel, 6.733 mm2, layer adjustments 0.45, 0.35, 0.1, 0.1
     - 114.5%
     - 15.72
   * - w5
     - adjustments 0.3, 0.25, 0.05, 0.05
     - 100.7%
     - 15.70
   * - w6
     - die 2363.48 x 2953.92 um (6.98 mm2, utilization 0.496)
     - 99.0%
     - 15.18
   * - w7
     - w6 and w5 together
     - 87.4%
     - 15.23
   * - w8
     - w7 with outer channels of 55 to 60 um
     - 92.1%
     - 16.07
   * - w9
     - w7 with the west and east pins beside the middle channel
     - 87.7%
     - 15.22
   * - w10
     - w5 with routability-driven global placement
     - 104.7%
     - not read
   * - w11
     - VERTEX_THREADS = 2 (65,439 cells), die as w6, outer channels of 73 to 76 um, middle 287 um, band 277 um (utilization 0.427)
     - 93.2%
     - not read
   * - w12
     - w11 at VERTEX_THREADS = 1
     - not run: the band came out under the keep-out
     -
   * - w13
     - VERTEX_THREADS = 3, die as w6, outer channels of 73 to 76 um, middle 177 um, the platform's adjustment of 0.2 on every layer
     - 98.5%
     - not read
   * - w14
     - w11 with adjustments of 0.2
     - 83.5%
     - not read
   * - w15
     - w14 with a global placement density of 0.45 (raised by the placer to 0.72 in the north band)
     - 92.6%
     - not read
   * - w16
     - grt-2 with adjustments of 0.2 and a placement density of 0.45
     - 102.9%
     - not read
   * - w17
     - w14 with each bank's operand staging fenced into its port 1 channel, and the texture return, texel and write-back data of banks 0 and 3 with their bank registers fenced into their port 0 channels (about 26,000 um2 a channel)
     - 91.4%
     - not read

Even w7, at the area limit and with less room kept for the detailed router, left 310,892 tracks of overflow, and w14, with two vertex threads, the area limit, outer channels of 73 um and the platform's own adjustments, left 247,408 at 83.5% of capacity. In w14 the overflow sits where the placer packs the quad table and its neighbours, in the middle 1000 um of the middle channel, in the west strip and in the northwest of the north band; spreading the cells (w15, w16) lengthened the wire more than it relieved those places, and so did fencing the existing per-bank registers into the outer channels (w17), since their logic and controls stayed in the middle. Slicing by bank therefore has to change the texture and operand paths themselves, not only their places.

In the hot spot of w14 (middle channel, x 500 to 1700 um), 57,611 of the listed net crossings are nets of repair buffers. Tracing the 300 most frequent of them back through their buffers finds as drivers the rasterizer input registers of ``u_quad_in`` (63), the banks' write data registers (36), logic gates (about 70), RAM read data (27), the sequencer's one-hot header select (16) and pick (6). The long wires there are the bank datapaths on their way between the edges, the registers and the RAM columns, which all cross the middle of the die, more than the quad table's own wiring. A detailed route of w7 was tried and stopped after its third pass with 633,042 violations, and one of w14 (10 threads) went from 385,444 violations after the first route to 322,661, 538,352 and 551,156 after its first three passes, and was stopped as not converging. The horizontal edges of the middle channel, the four outer channels and the vertical edges of the west strip carry most of the overflow (``congestion_grt3.png``, of grt-3: red horizontal, green vertical, RAMs in blue).

A review of the middle-channel floorplan (design review rows d to i) shows why: the middle channel holds more cells than it has room for, each outer port 1 channel must carry 192 read bits on about 93 tracks, and all 574 texture wires climb from the south edge past rows 0 and 1, where the openings have about 595 tracks. The fixes it proposes (per-bank texture and operand slices, outer channels of about 70 um, quad table, sequencer and write-back queue alone in the middle) change the texture and operand paths and need the outline or the vertex band to give up height. They are the next work.

grt-2
-----

::

  Layer         Resource        Demand        Usage (%)
  met1            332499        505251          151.96%
  met2            384963        455848          118.41%
  met3            414529        480075          115.81%
  met4            386787        302325           78.16%
  Total          1518778       1743499          114.80%
  [INFO GRT-0018] Total wirelength: 15768598 um

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - placement (ideal clocks)
     - -0.888 / -2.98
     - -0.006 / -0.41
   * - clock tree
     - -0.391 / -0.86
     - +0.100 / 0
   * - global route (overflowing)
     - -2.108 / -145.9
     - -0.656 / -29.9

Synthesis of the same RTL gave 76,540 cells here and 76,339 in w1, and the placed slack moved from +0.24 ns (w1) and +0.08 ns (w4) to -0.888 ns. The worst placed path is the recovery path of the ``clk`` domain reset, through a chain of about 30 slew buffers that repair put on the branches of its tree. The clock tree's insertion delay reaches 5.48 ns against 2.14 ns at the write-back queue's gates (3.48 ns of setup skew in the report), far worse than the 0.55 ns of flow-2. Both are left for the floorplan rework, since the tree follows the channels.

The north band comes out at 398 um against the 411 um that its 66% density needs (review row h), and starts at 0.68. Antenna repair leaves 43 nets over the ratio on the global routes.

grt-3
-----

grt-3 is the same flow after commit db1332e, which rounds the outer channels before the middle channel takes the spare height (design review row h). The north band grows from 398 to 419 um and the middle channel shrinks from 280 to 260 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - placement (ideal clocks)
     - +0.453 / 0
     - -0.006 / -0.32
   * - clock tree
     - +0.276 / 0
     - +0.100 / 0
   * - global route (overflowing)
     - -1.811 / -181.4
     - -0.509 / -21.6

::

  Layer         Resource        Demand        Usage (%)
  met1            332945        508245          152.65%
  met2            384957        454682          118.11%
  met3            414539        485039          117.01%
  met4            386775        304279           78.67%
  Total          1519216       1752245          115.34%
  [INFO GRT-0018] Total wirelength: 15844746 um

The reset recovery path of grt-2 is gone here, so its -0.888 ns came from where the repair happened to chain the buffers. The clock tree stage's own measurement (``reports/cts_clocks.txt``, from every register, latch and RAM clock pin) gives:

::

  clock sinks slow_min_ns slow_mean_ns slow_max_ns slow_skew_ns fast_min_ns fast_max_ns fast_skew_ns slew_max_ns
  clk 32378 5.603 5.787 5.951 0.348 1.719 1.897 0.178 0.307
  pclk 90 1.040 1.093 1.111 0.071 0.345 0.356 0.011 0.153

The timer's own skew report pairs a register at 5.87 ns with a clock gate's clock pin at 2.64 ns (3.31 ns of setup skew), which is the gate's place in the tree and not register skew. Antenna repair leaves 27 nets over the ratio on the global routes.

Not run: detailed routing (the route stage refuses an overflowing global route), fill, GDS, the ECO stage, RC correlation. The whole sign-off was run on the clock-tree DEF of grt-2 (sign-off-1 and sign-off-2, ``signoff_1.rst``).
