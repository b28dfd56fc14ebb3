sign-off-14: the release run of release 1.4
===========================================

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
