Release 1.4 flow runs (route-21 to route-32)
============================================

Route-21 is the first full layout of the RTL with the constant commit (commit 5f2b740), on release 1.2's flow with the north band planned at 0.525 density (commit 38d3197), since the constant commit's cells no longer fitted the band at 0.52 with every channel at its minimum. The later runs change one thing at a time on top of it. Every run is ``make final`` on 8 threads in one build folder, except route-30 on 4 threads in a clone and route-31 and route-32 on 8 threads in clones. Slacks are at ss for setup and at ff for hold, in the flow; the final slacks of route-21 to route-30 are the place-and-route tool's timer's, those of route-32 OpenROAD's (see below).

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
   * - route-31
     - route-29 with the final timing by OpenROAD's timer (commit 0a4b0f1) and the placement repair without size-downs
     - +1.329 / +0.978 / +0.479
     -
     - 1,909
     -
     - stopped after global route: 0.002 ns under its margin there, after the repair had reached +0.542 ns
   * - route-32
     - route-31 with the global-route repair aimed at 0.65 ns (commit 0489162, the flow of release 1.4)
     - +1.329 / +0.978 / +0.632
     - +0.428, +0.029
     - 1,870
     - 3, 3,519
     - every stage margin met; the final figures are OpenROAD's timer's, with the constraints read before the parasitics (+0.087 ns hold when read after them, commit 8bea1ab; the place-and-route timer: +0.426, +0.087); release 1.4's layout

Route-29 was the layout of the first release run (sign-off-14, commit b718fa1). On it ``make correlation`` gives every layer's C at 1.014, 1.017, 0.984 and 1.017 of the table and R within 0.7%, and 98.3% of the 1,000 worst endpoints within 0.288 ns (largest 0.569 ns, mean -0.045 ns, 9 misses pessimistic and 8 optimistic, most at the texel return registers of slices 2 and 3). The views agree. The estimated median clock arrival is 6.225 ns against 6.323 ns extracted.

Agreement with sign-off (so-29)
-------------------------------

``signoff run signoff/zomba_srf.toml --only slack,electrical,clocks`` read route-29's final layout (so-29). Slack and electrical passed (45 and 19 items). ``scripts/signoff_agreement.py`` then compared the flow's final endpoints with its timing::

                              flow  sign-off difference  limit
  worst setup, ss          +0.2465   +0.3854    -0.1389  0.030 MISSED
  worst hold, ff           +0.0910   +0.0910    -0.0000  0.030 within
  1000 worst setup endpoints by sign-off slack (+1.2072 ns and below): 983 within 0.0961 ns (1% of 9.615 ns), largest difference -0.3993 ns at pa_op_tag[4]
  misses by class: output port 17, input port 0, register 0, RAM pin 0, clock-gate 0

Every miss is an output port, 0.396 to 0.399 ns more pessimistic in the flow, and the flow's worst setup endpoint is one of them (``rop_data[250]``). The flow's timer takes an output port's reference register at its early clock arrival with reconvergence credit, and sign-off's takes it at its late arrival (Specification, Extraction). Registers, RAM pins and input ports agree, as on release 1.2's layout (extract-1). The item is listed in ``signoff/pending`` as ``signoff_agreement``.

Route-31 and route-32: the release's flow
-----------------------------------------

Route-29's figures led to three changes, each at a cause read from the runs:

- **Final timing.** On route-29 every miss of the agreement was an output port, read 0.40 ns more pessimistically by the place-and-route timer. ``flow/final_timing.tcl`` times the final DEF with OpenROAD's timer, one process a corner, on the ECO's last extraction (commit 0a4b0f1). Run on route-29's layout it gave +0.385 ns setup at ss and +0.091 ns hold at ff, sign-off-14's figures, and ``scripts/signoff_agreement.py`` against sign-off-14's timing found all 1,000 worst setup endpoints within 0.0745 ns, the largest at a vertex file clock gate's enable; about 1.5 minutes a corner, the two side by side. That script read the constraints before the parasitics, which on route-32's layout chose other reference registers than sign-off (sign-off-14b below).
- **Placement repair.** The repair's table on route-29 shows every endpoint over the 1.154 ns margin (+1.283 ns, no violating endpoint) until its closing row, where it sizes every cell together for slack and area (RSZ-9969); placement then ended at +0.831 ns. Route-30 went from +1.298 to +0.048 ns in the same row, which is the reset recovery path that it was set aside for. Keeping that sizing to failing paths alone (``-few_cells``, as at global route) stopped the repair at its first row (-1.067 ns after placement on a trial), so the repair now sizes no cell down (``-skip_size_down``, commit 0489162): route-31 ended placement at +1.329 ns with 17,344 cells resized, all up, and 7,249 buffers, against 23,637 (3,794 down) and 8,791 on route-29.
- **Global-route repair.** Route-31's repair reached +0.542 ns, and the legalization, incremental route and antenna repair after it (192 repeaters in place of diodes) left +0.479 ns against the 0.481 ns margin; on route-29 the same steps took 0.169 ns. The repair now aims at 0.65 ns (commit 0489162), and route-32 ended global route at +0.632 ns.

Route-32 meets every stage margin: +1.329, +0.978 and +0.632 ns after placement, the tree and global route, and +0.428 ns setup and +0.087 ns hold in release 1.4's final timing (route-32's own run read +0.029 ns hold, with the constraints read before the parasitics; the place-and-route timer reads +0.426 and +0.087 ns). Its tree has 18 levels against route-29's 22 on the same RC table, with a mean arrival of 4.967 ns at the tree stage against 6.166 ns, and 0.488 against 0.292 ns of spread over all sinks at ss; the tree builder spends skew on timing within its 0.45 ns bound, and the share of the better placement in the difference was not measured. The ECO took three rounds and 3,519 cells (2,863, 365 and 62 hold buffers), against two rounds and 6,804 cells on route-29. ``make correlation`` gives every layer's C at 1.017, 1.038, 0.996 and 0.983 of the table and R within 0.9%, and 95.5% of the 1,000 worst endpoints within 0.288 ns (largest 0.556 ns, mean -0.040 ns, 36 misses optimistic and 9 pessimistic; 19 output ports, 13 registers of the texture request lane and the rest texel slice and bank registers). The estimated median clock arrival is 5.011 ns against 5.122 ns extracted. The output port misses come from the port budget's reference register, which the constraints pick anew on each set of wires, and from the place-and-route timer's reconvergence credit against it: at ``rop_data[251]`` (+1.077 ns estimated, +0.588 ns extracted) the estimate takes a register of the same export lane, whose clock path shares most of the launching register's and gives 0.452 ns of credit, and the extraction a quad table register on another branch, with 0.159 ns. Sign-off's timer gives no such credit, so this class says more about the place-and-route timer than about the wire estimate; it was found after the release run and no fix was tried. The views agree, the final netlist is EQUIVALENT to the RTL, and every scan chain shifts. The global route leaves 1,870 gcell edges over capacity, over the pixel control region and the north band as on route-29 (``make congestion-map``).

Agreement with sign-off (sign-off-14c)
--------------------------------------

``make agreement`` in the release run (sign-off-14c, commit db71288, route-32's layout) compared the flow's final endpoints with sign-off's timing::

                              flow  sign-off difference  limit
  worst setup, ss          +0.4276   +0.4276    +0.0000  0.030 within
  worst hold, ff           +0.0869   +0.0869    +0.0000  0.030 within
  1000 worst setup endpoints by sign-off slack (+1.3181 ns and below): 1000 within 0.0961 ns (1% of 9.615 ns), largest difference -0.0001 ns
  sign-off agreement: worst slacks and every one of the worst endpoints within their limits

The same layout failed the check in sign-off-14b, when the final timing read the constraints before the parasitics (``signoff_14.rst``). The place-and-route timer's own reading of the layout (``reports/final_pnr_endpoints.tsv``) still differs at output ports, as on route-29 below.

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
     - route-32 (sign-off-14c)
   * - hold buffers added by the ECO
     - 3,725
     - 6,576
     - 3,290
   * - hold buffers and delay cells in the final layout, and their area
     - 6,424, 30,925 um2
     - 9,167, 44,500 um2
     - 4,922, 23,222 um2
   * - standard cell area without fill, tap, decap and diode cells
     - 1,553,554 um2
     - 1,592,352 um2
     - 1,567,933 um2
   * - sign-off's power at tt on the workload
     - 301.9 mW (``--only power`` on route-21's layout)
     - 307.5 mW
     - 301.4 mW

The hold cells are counted by name and by master (the repair's ``hold`` buffers and the delay cells) in each final DEF; the same count on route-29's DEF again gives 9,147 cells and 44,505 um2, so the route-29 figure above carries a count difference of 20 cells whose cause was not traced. Route-32's hold buffers are half of route-29's with the shallower tree (mean arrival 4.97 against 6.17 ns at the tree stage), which shortens the clock path that two flops do not share; the classes were not counted again on route-32.

Not checked: the hold classes of route-22, route-23 and route-32, a run without the padding on OpenROAD's extraction, and route-24's layout at sign-off (route-30's, so-30, is in the run table).
