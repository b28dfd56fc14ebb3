Detailed route, ECO, hand-off views and correlation (route-1)
=============================================================

route-1 is the flow of commit ca472a2 from synthesis to GDS on 8 threads: the grt-3 floorplan (2321.16 x 2902.24 um, 6.737 mm2), detailed routing on top of the overflowing global route, the post-route ECO, fill and GDS, then the hand-off views and the correlation record. It took about 8 minutes from an empty build folder to the GDS. The same commit was built again from an empty folder on a new machine and gave the same router violation count, ECO figures and slacks to the last digit.

Detailed route
--------------

The route stage now routes even when the global route overflows, so that every later stage runs and its misses are counted. The router's first start left 590,757 violations and it stopped there, since a start that does not improve is not repeated:

::

  [INFO DRT-0199]   Number of violations = 590757.
  Violations left: 207263 Short on met4, 146183 Short on met1, 99821 Short on met3, 63960 Short on met2,
    27254 Metal Spacing on met3, 22451 Metal Spacing on met1, 11396 Metal Spacing on met2, 7645 Metal Spacing on met4.
  Total wire length = 11901222 um.
  [INFO ANT-0002] Found 3538 net violations.

The shorts follow the overflow of the global route (``grt_2.rst``). The router took 3 minutes.

ECO
---

The ECO stage (``flow/eco.tcl``) extracts each corner of the routed database, repairs slew and capacitance, repairs setup by sizing only, repairs hold with delay cells, legalizes with the untouched cells locked, removes the wires of every net that changed and routes those nets again.

.. list-table:: route-1, ECO before and after (``reports/eco_summary.txt``)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, ss (ns)
     - -0.996
     - -0.676
   * - setup TNS (ns)
     - -51.9
     - -19.4
   * - hold WNS, ss (ns)
     - -0.020
     - +0.047
   * - hold WNS, ff (ns)
     - -0.093
     - -0.014
   * - slew and capacitance violations
     - 55 and 13
     - 22 and 7
   * - router violations
     - 590,757
     - 592,847

It added 186 cells (91 for slew and capacitance, 95 for hold), resized 220 and routed 788 nets again. Five endpoints of the vertex temporaries behind ``va_res_data[28]`` stay 7 to 14 ps short of hold at ff, because the hold target is 1 ps under zero and the new wires came out shorter than the estimate. The ECO cannot close the route: it routes only the changed nets on a layout that already holds the shorts above.

Hand-off views
--------------

``make views`` wrote the abstract (2321.16 x 2902.24 um, 3,029 signal pins, VDD and VSS on met5, obstructions on every layer), the netlist, the constraints, and each corner's SPEF and Liberty model in a session of its own, in about a minute. The timing models are written from the functional constraints without the driving cell, and are functional only, since the layout is not routed clean. The fast model gives the clock to ``pa_op_data[0]`` as 2.47 to 3.41 ns against 6.92 to 10.5 ns in the slow model.

RC correlation
--------------

``make correlation`` compares the RC table with extraction of the final layout per layer, and the estimated with the extracted slack of the 1,000 worst endpoints:

::

  layer nets table_r_ohm_um extracted_r_ohm_um r_ratio table_c_ff_um extracted_c_ff_um c_ratio
  met1 1016 1.6647 1.6454 0.988 0.2099 0.2438 1.162
  met2 1893 1.6647 1.6567 0.995 0.1878 0.2038 1.085
  met3 95 0.2322 0.2309 0.994 0.2467 0.2431 0.985
  met4 152 0.2322 0.2315 0.997 0.2168 0.2044 0.943
  clock_arrival_estimated_ns 6.851
  clock_arrival_extracted_ns 6.231
  largest_difference_ns 2.261
  within_limit 0.6240

Resistance is within 2%. Capacitance on met1 is 16% over the table, because the table's set-up assumes a neighbour on every other track while the shorted route packs met1 more densely. Most of the slack difference comes from the clock: the global-route estimate puts the clock pins 0.62 ns later than extraction. The table was not changed on these figures, since the route under them holds 590,757 violations (4,060 shorted nets were left out of the per-layer figures).

Routing what-ifs beyond the area limit
--------------------------------------

Three what-ifs took the netlist of grt-3 (VERTEX_THREADS = 3) from the floorplan to global route with a taller die, to see whether area alone routes.

.. list-table::
   :header-rows: 1

   * - run
     - change from grt-3
     - demand
     - overflow (tracks)
   * - grt-3
     - 6.737 mm2, 54.9%, channels of 34, 32, 260, 32 and 32 um, north band 419 um
     - 115.3%
     - 523,879
   * - wA
     - die 2321.16 x 3132 um (7.27 mm2, 44.8%), spare height shared 1, 1, 2, 1, 1 over the channels (103, 101, 177, 101 and 101 um), band 454 um
     - 97.5%
     - 411,744
   * - wB
     - die 2321.16 x 3340 um (7.75 mm2, 38.5%), channels of 138, 135, 246, 135 and 135 um
     - 79.1% (met1 99%, met2 82%, met3 86%, met4 50%)
     - 261,796
   * - wC
     - wB with placement padding of 2 sites on the 24,115 cells of the quad table and pixel sequencer
     - 85.0%
     - 323,806

Even at 7.75 mm2 the overflow stays in the middle channel, where the quad table, sequencer and write-back queue pack at about 62% density, and in the northwest of the north band at the three-read multiplexer of the vertex file. Channels of 100 um or more are clean. Counted at each line between RAM columns below the band, about 2,360 nets cross in grt-3, against about 1,070 that the data flow needs (about 224 data wires and the controls of each bank) and about 1,000 horizontal tracks in 390 um of channels at the usable share of met1 and met3. The outline alone therefore does not route. Design review rows d to g (per-bank operand and texture slices) change the RTL of the pixel datapaths, and remain the work that routing needs.

Not run or not met
------------------

- Routing is not clean: 592,847 router violations after the ECO, and 3,538 nets over the antenna ratio after routing.
- Setup misses by 0.676 ns and hold by 0.014 ns on the extracted layout, which is shorted.
- The stage margins are not met at any stage (``make margins``).
- The correlation limits are not met, and the figures rest on a shorted route.
- KLayout DRC and LVS are judged only by the whole sign-off run.
