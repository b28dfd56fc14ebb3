Release runs of release 1.4
===========================

sign-off-14c: the release run of release 1.4
--------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit db71288 with an empty build folder: the flow from synthesis to the GDS on 8 threads (the same final DEF as route-32 byte for byte; the GDS writer filled one met3 hole of 0.096 um2 at (2235.677, 1234.957)), then ``signoff run signoff/zomba_srf.toml --record`` and the project's own checks, in 81 minutes (4,877 s), beside a CI run of the same commit in its first 33 minutes. Sign-off's report::

  PASS  lock, design, size, structure, bench, coverage, grid, crossings, equiv, antenna, gatesim, mutants, rtl, placement, macros, power
  PASS  parasitics   3 of 3 items passed, 1468 s
  PASS  electrical   19 of 19 items passed, 1468 s
  PASS  corners      12 of 12 items passed, 1477 s
  PASS  slack        45 of 45 items passed, 1478 s
  PASS  ir, lvs, exceptions, constrained
  PASS  clocks       16 of 16 items passed, 2434 s
  PASS  sdc, routing
  PASS  drc          3 of 3 items passed, 3467 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 1.0706e+07 (at most 7e+06)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=78416 cell_area_um2=1.5691e+06 wire_length_um=1.1443e+07 power_mw=301.44 setup_slack_ns=0.42757 hold_slack_ns=0.086865 timed_endpoints=1.4439e+05
  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Items of the report (``build/signoff/zomba_srf/report.json``)::

  setup/func/ss_100C_1v60         0.42757 ns, u_pixel.u_tex_path.held_busy to u_pixel.u_bank_1.p0_write_data[91]
  output_setup/func/ss_100C_1v60  0.9177 ns, u_pixel.u_slice_3.u_export_lane.out_data[59] to rop_data[251]
  hold/func/ff_n40C_1v95          0.086865 ns, u_vertex.u_vertex_const.held_z[9] to host_data[9] (scan input)
  clocks slew/func/tt_025C_1v80   131.9 ps (at most 150), 0 of 32227 pins over
  clocks port_skew ss clk         0.35298 ns (at most 0.5), mean arrival 4.884 ns, 0 of 7582 port registers over
  electrical slew ss              0 pins over; worst 0.7463 ns at a bank RAM address pin (at most 1)
  electrical capacitance ss       0 pins over; worst 19.6 fF at a bank RAM output (at most 27.56)
  ir drop/VDD                     0.267 % (at most 3), 4.81 mV at constant RAM 0
  ir drop/VSS                     0.264 % (at most 3), 4.75 mV at constant RAM 0
  power                           301.4 mW on test=workload at tt

The sign-off run passes every check but the outline goal, which ``signoff/pending`` lists. The project's own checks that followed in the same run:

::

  global route: 1870 gcell edges over capacity (listed as grt_overflow); 0 router violations after detailed route and after the ECO
  final slack on the extracted layout: setup 0.428 ns, hold 0.087 ns (OpenROAD's timer)
  floorplan and scan: keepout, pins, macros, chains (24 of 1337 to 1343 flops), chain_clocks and layers pass; the outline fails as listed
  equivalence of the final netlist with the RTL: EQUIVALENT (exit 0)
  scan shift: SCAN SHIFT PASS, 24 chains, with pclk in phase and late
  four-state: FOUR-STATE PASS on the RTL and on the synthesized netlist
  stage margins: place +1.329, tree +0.978, global route +0.632, final +0.428 ns; every margin met
  rc correlation: layers within 3.8%; 95.5% of the 1,000 worst endpoints within 0.288 ns, largest 0.556 ns; listed in signoff/pending
  views: views agree (ss, tt and ff models, abstract, netlist, GDS)
  sign-off agreement: worst setup and hold 0.000 ns apart; all 1,000 worst setup endpoints within 0.0001 ns

Each own check's bad case failed as it must, and the GDS hole fill's self-test passed. The make target ended with exit 0.

Power and IR rest on the RAMs' typical-only view and are estimates. Against sign-off-14 (route-29), power fell from 307.5 to 301.4 mW and the cell area from 1.5936 to 1.5691 mm2, with half the hold buffers (3,290 against 6,576 added by the ECO); wire length fell from 11.54 to 11.44 m.

sign-off-14b: a release run that failed DRC and the agreement check
-------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit f8f2520 with an empty build folder: the flow to the GDS on 8 threads (the same final DEF as route-32 byte for byte), then ``signoff run signoff/zomba_srf.toml --record`` and the project's own checks, in 79 minutes (4,742 s), beside a CI run of the same commit in its first 32 minutes. Sign-off's report::

  PASS  lock, design, size, structure, bench, coverage, equiv, placement, antenna, mutants, gatesim, rtl, grid, power
  PASS  crossings, macros, ir, parasitics, electrical, corners, slack, lvs, exceptions, constrained, clocks, sdc, routing
  FAIL  drc          3 of 4 items passed, 3262 s
          fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (2235.68, 1234.96) in zomba_srf
  OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 1.0706e+07 (at most 7e+06)
  figures: synth_cells=78416 cell_area_um2=1.5691e+06 wire_length_um=1.1443e+07 power_mw=301.44 setup_slack_ns=0.42757 hold_slack_ns=0.086865
  SIGNOFF FAIL zomba_srf (not signed off): 27 passed; failed: drc; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The hole lies inside net5495's met3 wires, a via pad and a patch, 0.315 x 0.305 um, as the detailed router laid them on route-32; the router's own check does not judge hole area (design review row cf). Among the project's own checks, ``make agreement`` failed:

::

  worst setup, ss          +0.4276   +0.4276    +0.0000  0.030 within
  worst hold, ff           +0.0292   +0.0869    -0.0577  0.030 MISSED
  1000 worst setup endpoints by sign-off slack (+1.3181 ns and below): 519 within 0.0961 ns (1% of 9.615 ns), largest difference +0.1926 ns
  misses by class: output port 11, input port 108, register 0, RAM pin 0, clock-gate 362

Every miss was 0.1926 ns more optimistic in the flow, on paths from ports. ``flow/final_timing.tcl`` read the constraints before the parasitics, and the constraints pick each port's reference register as they are read, by the mean clock arrival, so without the wires they chose other registers than sign-off (design review row cc). Read after the parasitics (commit 8bea1ab), the same layout gave +0.428 ns setup and +0.087 ns hold and every one of the 1,000 worst setup endpoints within 0.0001 ns of this run's timing. The other own checks passed. The make target ended with exit 2. The run's ``runs/signoff.csv`` was not kept.

sign-off-14: the first release run of release 1.4
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit b718fa1 with an empty build folder: the flow from synthesis to the GDS (8 threads, the same final DEF as route-29 byte for byte), then ``signoff run signoff/zomba_srf.toml --record`` and the project's own checks, in 83 minutes, beside a CI run of the same commit in its last 33 minutes. Sign-off's report::

  PASS  lock, design, size, structure, bench, coverage, crossings, placement, equiv, antenna, gatesim, mutants, rtl, grid
  PASS  parasitics   3 of 3 items passed, 1075 s
  PASS  electrical   19 of 19 items passed, 1075 s
  PASS  corners      12 of 12 items passed, 1077 s
  PASS  slack        45 of 45 items passed, 1078 s
  PASS  macros, lvs, exceptions, constrained
  PASS  clocks       16 of 16 items passed, 2130 s
  PASS  sdc, power, ir, routing
  PASS  drc          3 of 3 items passed, 3803 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 1.0706e+07 (at most 7e+06)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=78416 cell_area_um2=1.5936e+06 wire_length_um=1.154e+07 power_mw=307.53 setup_slack_ns=0.38544 hold_slack_ns=0.091029 timed_endpoints=1.4439e+05
  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Items of the report (``build/signoff/zomba_srf/report.json``)::

  setup/func/ss_100C_1v60         0.38544 ns, u_pixel.u_tex_path.return_first_sent to u_pixel.u_slice_3.return_data[35]
  output_setup/func/ss_100C_1v60  0.6437 ns, u_pixel.u_slice_3.u_export_lane.out_data[58] to rop_data[250]
  hold/func/ff_n40C_1v95          0.091029 ns, u_vertex.u_vertex_seq.g_prefetch[2].instruction[25] to g_prefetch[0].instruction[18] (scan input)
  clocks slew/func/tt_025C_1v80   135.15 ps (at most 150), 0 of 32227 pins over
  clocks port_skew ss clk         0.32633 ns (at most 0.5), mean arrival 6.012 ns, 0 of 7582 port registers over
  electrical slew ss              0 pins over; worst 0.687 ns at a bank RAM address pin (at most 1)
  electrical capacitance ss       0 pins over; worst 19.43 fF at a program RAM output (at most 27.56)
  ir drop/VDD                     0.27117 % (at most 3), 4.88 mV at constant RAM 0
  ir drop/VSS                     0.26806 % (at most 3), 4.83 mV at constant RAM 0
  power                           307.5 mW on test=workload at tt (clock 48.1 mW, RAMs 161.8 mW)

The sign-off run passes every check but the outline goal, which ``signoff/pending`` lists. Row aw's clock-gating check of the texture edge unit is no longer the worst setup path. The project's own checks that followed in the same run:

::

  global route: 1894 gcell edges over capacity (listed as grt_overflow); 0 router violations after detailed route and after the ECO
  final slack on the extracted layout: setup 0.247 ns, hold 0.091 ns
  floorplan and scan: keepout, pins, macros, chains (24 of 1337 to 1343 flops), chain_clocks and layers pass; the outline fails as listed
  equivalence of the final netlist with the RTL: EQUIVALENT (exit 0)
  scan shift: SCAN SHIFT PASS, 24 chains, with pclk in phase and late
  four-state: FOUR-STATE PASS on the RTL and on the synthesized netlist
  stage margins: place +0.862 (not met), tree +0.845, global route +0.159 (not met), final +0.247 ns; listed in signoff/pending
  rc correlation: layers within 1.7%; 98.3% of the 1,000 worst endpoints within 0.288 ns, largest 0.569 ns; listed in signoff/pending
  views: views agree (ss, tt and ff models, abstract, netlist, GDS)
  sign-off agreement: hold 0.000 ns apart; worst setup 0.139 ns and 17 output ports of the 1,000 worst endpoints 0.396 to 0.399 ns apart; listed in signoff/pending

Each own check's bad case failed as it must. The make target ended with exit 0.

Power and IR rest on the RAMs' typical-only view and are estimates. Against release 1.2 (sign-off-10), power rose from 304.7 to 307.5 mW and the synthesized cells from 77,899 to 78,416; the split of that rise between the constant commit's cells, the deeper clock tree and the hold cells was not measured.
