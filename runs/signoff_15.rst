Release run of release 1.5
==========================

sign-off-15: the release run of release 1.5
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 8daecb0 with an empty build folder: the flow from synthesis to the GDS on 8 threads (the same final DEF as route-34 byte for byte; the GDS writer found no routing-metal hole to fill), then ``signoff run signoff/zomba_srf.toml --record`` and the project's own checks, in 73 minutes, beside a CI run of the same commit for its first 30.

::

  PASS  lock, design, size, structure, bench, coverage, equiv, crossings, antenna, gatesim, rtl, mutants, grid, macros, placement
  PASS  parasitics   3 of 3 items passed, 972 s
  PASS  electrical   19 of 19 items passed, 972 s
  PASS  corners      12 of 12 items passed, 974 s
  PASS  slack        45 of 45 items passed, 974 s
  PASS  power, exceptions, clocks, constrained, sdc, lvs, ir, routing
  PASS  drc          3 of 3 items passed, 3209 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        2 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=78457 cell_area_um2=1.5717e+06 wire_length_um=1.1309e+07 power_mw=301.22 setup_slack_ns=0.32888 hold_slack_ns=0.088044 timed_endpoints=1.4446e+05
  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Items of the report (``build/signoff/zomba_srf/report.json``)::

  setup/func/ss_100C_1v60         0.32888 ns, u_pixel.u_quad_table.texel_late_slot[1] to u_pixel.u_tex_path.g_bank[3].u_pointer_gate (clock gate enable)
  output_setup/func/ss_100C_1v60  0.64182 ns, u_pixel.u_slice_3.u_export_lane.out_data[53] to rop_data[245]
  hold/func/ff_n40C_1v95          0.088044 ns, u_pixel.u_quad_header_queue.g_entry[7].entry_header[2] to g_entry[4].entry_header[2] (scan input)
  clocks slew/func/tt_025C_1v80   128.27 ps (at most 150), 0 of 32245 pins over
  clocks port_skew ss clk         0.3057 ns (at most 0.5), mean arrival 4.998 ns, 0 of 7584 port registers over
  electrical slew ss              0 pins over; worst 0.9144 ns at u_pixel.u_slice_1.input_data[72] (at most 1)
  electrical slew tt              0 pins over; worst 0.2156 ns at u_program.u_ram.u_macro/din0[6] (at most 0.5)
  electrical capacitance ss       0 pins over; worst 19.92 fF at a bank RAM output (at most 27.56)
  ir drop/VDD                     0.265 % (at most 3), 4.76 mV at constant RAM 0
  ir drop/VSS                     0.261 % (at most 3), 4.71 mV at constant RAM 0
  power                           301.2 mW on test=workload at tt
  goals die_area_um2              fail: 1.0706e+07 (at most 7e+06)

Sign-off reads the run-time RAM view ([[macro]] lib), so every RAM address, mask, data and select input is judged against 0.5 ns at each corner in both modes, and none is over; the electrical check names the worst pin of each corner by slack, a RAM pin at tt and ff and a slice register at ss, where every RAM input has at least 0.086 ns to spare. The run passes every check but the outline goal, which ``signoff/pending`` lists. The project's own checks that followed in the same run:

::

  global route: 2690 gcell edges over capacity (listed as grt_overflow); 0 router violations after detailed route and after the ECO
  final slack on the extracted layout: setup 0.329 ns, hold 0.088 ns (OpenROAD's timer)
  floorplan and scan: keepout, pins, macros, aspect (1.250), chains (24 of 1332 to 1344 flops), chain_clocks and layers pass; the outline fails as listed
  equivalence of the final netlist with the RTL: EQUIVALENT (exit 0)
  scan shift of the hand-off netlist: SCAN SHIFT PASS, 24 chains, 2752 cycles, with pclk in phase and late
  four-state: FOUR-STATE PASS on the RTL and on the synthesized netlist
  stage margins: place +1.350, tree +0.956, final +0.329 ns met; global route -0.216 ns not met, listed as stage_margin_grt
  rc correlation: rc_correlation_layers passes (every layer within 7%); 93.4% of the 1,000 worst endpoints within 0.288 ns, largest 0.685 ns, listed as rc_correlation
  views: views agree (ss, tt and ff models, abstract, netlist, GDS)
  sign-off agreement: worst setup 0.0001 ns and worst hold 0.0000 ns apart; all 1,000 worst setup endpoints within 0.0001 ns

Each own check's bad case failed as it must, and the GDS hole fill's self-test passed. The make target ended with exit 0.

Power and IR rest on the RAMs' typical-only view and are estimates. Against sign-off-14c (route-32), setup fell from +0.428 to +0.329 ns and hold rose from +0.087 to +0.088 ns, power from 301.4 to 301.2 mW, the cell area rose from 1.5691 to 1.5717 mm2 and the wire length fell from 11.44 to 11.31 m; the 18 flops of the vertex start took synthesis from 78,416 to 78,457 cells.
