Release run of release 1.6
==========================

sign-off-16: the release run of release 1.6
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 3329ccc with an empty build folder: the flow from synthesis to the GDS on 8 threads (the same final DEF as route-35 byte for byte), then ``signoff run signoff/zomba_srf.toml --record`` and the project's own checks, in 115 minutes, beside a CI run of the same commit for its first 47.

::

  PASS  lock, design, size, structure, bench, coverage, equiv, placement, antenna, crossings, mutants, gatesim, grid, rtl
  PASS  electrical   19 of 19 items passed, 1626 s
  PASS  parasitics   3 of 3 items passed, 1630 s
  PASS  corners      12 of 12 items passed, 1636 s
  PASS  slack        45 of 45 items passed, 1635 s
  PASS  exceptions, constrained, clocks, sdc, power, lvs, ir, routing
  PASS  drc          3 of 3 items passed, 5080 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        2 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=78457 cell_area_um2=1.5608e+06 wire_length_um=1.1078e+07 power_mw=300.7 setup_slack_ns=0.40252 hold_slack_ns=0.083075 timed_endpoints=1.4446e+05
  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Items of the report (``build/signoff/zomba_srf/report.json``)::

  setup/func/ss_100C_1v60         0.40252 ns, tx_ret_tag[10] to u_pixel.u_tex_path.return_tag[10]
  output_setup/func/ss_100C_1v60  0.82775 ns, u_pixel.u_tex_path.u_request_buffer.u_lane.out_data[0] to tx_req_tag[0]
  hold/func/ff_n40C_1v95          0.083075 ns, u_pixel.u_quad_header_queue.g_entry[7].entry_header[2] to g_entry[4].entry_header[2] (scan input)
  clocks slew/func/tt_025C_1v80   131.97 ps (at most 150), 0 of 32245 pins over
  clocks port_skew ss clk         0.32571 ns (at most 0.5), mean arrival 5.002 ns, 0 of 7584 port registers over
  electrical slew ss              0 pins over; worst 0.9624 ns at u_pixel.u_slice_1.input_data[43] (at most 1)
  electrical slew tt              0 pins over; worst 0.2222 ns at u_pixel.u_bank_2.u_ram_1.u_macro/din0[24] (at most 0.5)
  electrical capacitance ss       0 pins over; worst 20.29 fF at u_pixel.u_bank_3.u_ram_0.u_macro/dout0[23] (at most 27.56)
  ir drop/VDD                     0.264 % (at most 3), 4.75 mV at constant RAM 0
  ir drop/VSS                     0.260 % (at most 3), 4.69 mV at constant RAM 0
  power                           300.7 mW on test=workload at tt
  goals die_area_um2              fail: 1.0706e+07 (at most 7e+06)

Every RAM address, mask, data and select input is judged against 0.5 ns from the run-time RAM view at each corner in both modes, and none is over; OpenROAD's timer on route-35's hand-off parasitics reads the worst of the 855 at 0.365 ns at ss (``u_pixel.u_bank_2.u_ram_1.u_macro/din0[24]``), 0.222 ns at tt and 0.158 ns at ff. The run passes every check but the outline goal, which ``signoff/pending`` lists. The project's own checks that followed in the same run:

::

  global route: 628 gcell edges over capacity (listed as grt_overflow); 0 router violations after detailed route and after the ECO
  final slack on the extracted layout: setup 0.403 ns, hold 0.083 ns (OpenROAD's timer)
  floorplan and scan: keepout, pins, macros, aspect (1.250), chains (24 of 1332 to 1344 flops), chain_clocks and layers pass; the outline fails as listed
  equivalence of the final netlist with the RTL: EQUIVALENT (exit 0)
  scan shift of the hand-off netlist: SCAN SHIFT PASS, 24 chains, 2752 cycles, with pclk in phase and late
  four-state: FOUR-STATE PASS on the RTL and on the synthesized netlist
  stage margins: place +1.350, tree +0.956, global route +0.705, final +0.403 ns, every margin met
  rc correlation: rc_correlation_layers passes (every layer within 7%); 97.8% of the 1,000 worst endpoints within 0.288 ns, largest 0.630 ns, listed as rc_correlation
  views: views agree (ss, tt and ff models, abstract, netlist, GDS)
  sign-off agreement: worst setup 0.0000 ns and worst hold 0.0000 ns apart; all 1,000 worst setup endpoints within 0.0001 ns

The bad cases of the floorplan, stage margin, correlation, final timing and agreement checks failed as they must, and the GDS hole fill's self-test passed. The scan shift and four-state bad cases are not part of this target; they ran in the CI run of the same commit and failed as they must (chains 5 and 3, and the unknown ``vf_ready``). The make target ended with no error.

Power and IR rest on the RAMs' typical-only view and are estimates. Against sign-off-15 (route-34), setup rose from +0.329 to +0.403 ns and hold fell from +0.088 to +0.083 ns, power fell from 301.2 to 300.7 mW, the cell area from 1.5717 to 1.5608 mm2 and the wire length from 11.31 to 11.08 m; the netlist is synthesized from the same RTL (78,457 cells). The worst setup path moved from the texture edge's pointer gate enable (+0.329 ns) to the ``tx_ret_tag[10]`` input of the texture path (+0.403 ns). The CI run beside it (``.ci/run`` on a clean clone of commit 3329ccc with an empty HOME and a clean environment) passed in 46.5 minutes, over the 30 minutes that CI aims at, because the two shared the machine.
