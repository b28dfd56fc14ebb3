Release 1.4 flow runs (route-21 to route-30)
============================================

Route-21 is the first full layout of the RTL with the constant commit (commit 5f2b740), on release 1.2's flow with the north band planned at 0.525 density (commit 38d3197), since the constant commit's cells no longer fitted the band at 0.52 with every channel at its minimum. The later runs change one thing at a time on top of it. Every run is ``make final`` on 8 threads in one build folder, except route-30 on 4 threads in a clone. Slacks are at ss for setup and at ff for hold, in the flow.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - place / tree / global route
     - final setup, hold
     - overflow
     - ECO rounds, cells added
     - outcome
   * - route-21
     - release 1.2's flow on the new RTL, the tool's own extraction
     - +0.901 / +1.012 / +0.428
     - +0.540, +0.082
     - 2,217
     -
     - the place margin missed on one path (the program RAM's read decode into ``src2_read``), global route 0.053 ns under its margin
   * - route-22
     - OpenROAD's extraction in the ECO, the hand-off views and the correlation (commit 0524718)
     - as route-21
     - +0.486, +0.083
     - 2,217
     - 2, 5,714
     - met3 and met4 at 1.151 and 1.102 of the table, 91.5% of endpoints within 0.288 ns
   * - route-23
     - the table's layer scales derived again on route-22 (commit 9671e73)
     - +0.862 / +0.845 / +0.159
     - +0.173, +0.091
     - 1,894
     - 8, 7,483
     - every layer within 2% of the table, 97.4% within; the tree's mean arrival 6.17 ns at the tree stage against 5.07 ns, 6.34 ns extracted
   * - route-24
     - route-23 with a buffer held at each RAM read pin through global placement, and the RAM clock fallback
     - +0.093 / +0.951 / +0.536
     - +0.470, +0.083
     - 721
     - 1, 3,717
     - not taken: the program RAM's path went to +1.53 ns, but a reset recovery path into the operand path read +0.093 ns, and 10 of the 30 RAM clock pins found no tap within 2.0 ns of the mean
   * - route-25
     - route-23 with the estimate's rules scaled per layer (corr-3)
     - +0.862 / +0.845 / -0.058
     -
     - 1,617
     -
     - not taken: the long path from ``tx_ret_tag[10]`` read -0.058 ns at global route; the ECO did not complete
   * - route-26
     - route-25 with the tree built on release 1.2's met3 and met4 scaling
     - +0.862 / +0.708 / -0.266
     -
     -
     -
     - not taken: tree mean 5.23 ns but 0.485 ns of skew, clock-gating checks of the texture edge at -0.266 ns; the ECO did not complete
   * - route-27
     - route-25 with each chain's ``clk`` part ordered by clock leaf after the tree
     - +0.862 / +0.678 / -0.937
     -
     - 6,011
     -
     - not taken: the leaf-ordered chains crossed the band and the pixel control region
   * - route-28
     - route-23 with the ECO ending when only clock pins that sizing could not mend are left
     - +0.862 / +0.845 / +0.159
     - +0.247, +0.091
     - 1,894
     - 2, 6,804
     - four clock pins of vertex file clock gates left at up to 0.224 ns
   * - route-29
     - route-28 with the stop rule limited to the same pins and to 0.24 ns (commit 451fb9d, the flow of b718fa1)
     - +0.862 / +0.845 / +0.159
     - +0.247, +0.091
     - 1,894
     - 2, 6,804
     - the same figures as route-28; release 1.4's flow
   * - route-30
     - route-29 with route-24's RAM read buffers, on 4 threads
     - +0.093 / +0.951 / +0.536
     - +0.470, +0.083
     - 721
     - 1, 3,717
     - the same figures as route-24; not taken for the reason given there, see below

Route-29 is the release's flow. On it ``make correlation`` gives every layer's C at 1.014, 1.017, 0.984 and 1.017 of the table and R within 0.7%, and 98.3% of the 1,000 worst endpoints within 0.288 ns (largest 0.569 ns, mean -0.045 ns, 9 misses pessimistic and 8 optimistic, most at the texel return registers of slices 2 and 3). The views agree. The estimated median clock arrival is 6.225 ns against 6.323 ns extracted.

Agreement with sign-off (so-29)
-------------------------------

``signoff run signoff/zomba_srf.toml --only slack,electrical,clocks`` read route-29's final layout (so-29). Slack and electrical passed (45 and 19 items). ``scripts/signoff_agreement.py`` then compared the flow's final endpoints with its timing::

                              flow  sign-off difference  limit
  worst setup, ss          +0.2465   +0.3854    -0.1389  0.030 MISSED
  worst hold, ff           +0.0910   +0.0910    -0.0000  0.030 within
  1000 worst setup endpoints by sign-off slack (+1.2072 ns and below): 983 within 0.0961 ns (1% of 9.615 ns), largest difference -0.3993 ns at pa_op_tag[4]
  misses by class: output port 17, input port 0, register 0, RAM pin 0, clock-gate 0

Every miss is an output port, 0.396 to 0.399 ns more pessimistic in the flow, and the flow's worst setup endpoint is one of them (``rop_data[250]``). The flow's timer takes an output port's reference register at its early clock arrival with reconvergence credit, and sign-off's takes it at its late arrival (Specification, Extraction). Registers, RAM pins and input ports agree, as on release 1.2's layout (extract-1). The item is listed in ``signoff/pending`` as ``signoff_agreement``.

Hold-repaired endpoints
-----------------------

``flow/hold_classes.tcl`` classes the endpoints that the ECO buffered for hold, timed at ff on the routed database before the ECO. Route-21's figures were taken with the tool's own extraction, route-29's with OpenROAD's:

.. list-table::
   :header-rows: 1

   * - class
     - route-21: endpoints, buffers
     - route-29: endpoints, buffers
     - route-29: median slack, skew, data delay before the ECO
   * - scan data input
     - 1,959, 2,467
     - 2,595, 3,321
     - 0.111, 0.016, 0.231 ns
   * - register to register
     - 221, 182
     - 1,470, 1,596
     - 0.121, 0.047, 0.282 ns
   * - output port
     - 421, 759
     - 781, 1,311
     - 0.137, -0.005, 0.353 ns
   * - input port
     - 133, 190
     - 104, 140
     - 0.108 ns
   * - RAM pin at either end
     - 36, 36
     - 29, 28
     - 0.112, 0.052, 0.263 ns
   * - shared by several classes
     - 91
     - 180
     -
   * - all
     - 3,725
     - 6,576
     -

Only 51 endpoints of route-29 were under the ECO's 0.01 ns target before it (27 input ports, 14 registers, 10 scan inputs). The rest were padded while they met hold, and the padding grew with the tree: the deeper tree of the derived table (mean arrival 6.17 ns against 5.07 ns at the tree stage) lengthens the clock path that two flops do not share, and the 5% derates on it take more of a short path's slack. Scan stays the largest class for the reason given in the Specification (Hold). The output port class is padded against the flow's own pessimism at output ports, up to 0.17 ns in hold, which sign-off does not share. Ordering the chains by leaf (route-27) was not kept, and no fix of the padding was taken in this release. Hold cells, cell area and sign-off's power on the workload, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - route-21
     - route-29 (sign-off-14)
   * - hold buffers added by the ECO
     - 3,725
     - 6,576
   * - hold buffers and delay cells in the final layout, and their area
     - 6,424, 30,925 um2
     - 9,167, 44,500 um2
   * - standard cell area without fill, tap, decap and diode cells
     - 1,553,554 um2
     - 1,592,352 um2
   * - sign-off's power at tt on the workload
     - 301.9 mW (``--only power`` on route-21's layout)
     - 307.5 mW

The hold cells are counted by name and by master (the repair's ``hold`` buffers and the delay cells) in each final DEF.

Not checked: the hold classes of route-22 and route-23, a run without the padding on OpenROAD's extraction, and route-24's and route-30's layouts at sign-off.
