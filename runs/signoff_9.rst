sign-off-9: the release run of release 1.1
==========================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout with an empty build folder: the flow from synthesis to the GDS (route-18, 8 threads), then ``signoff run signoff/zomba_srf.toml --record`` and the project's own checks, in 64 minutes. The checkout was commit c448643, whose message was then reworded as commit fbd2192 with the same tree. The make target ended without error, and the run wrote ``runs/signoff.csv``::

  PASS  lock, design, size, structure, bench, coverage, crossings, equiv, antenna, gatesim, mutants, rtl
  PASS  placement, power, parasitics
  PASS  electrical   19 of 19 items passed, 1290 s
  PASS  corners      12 of 12 items passed, 1293 s
  PASS  slack        45 of 45 items passed, 1294 s
  PASS  grid, macros, lvs, exceptions, constrained
  PASS  clocks       16 of 16 items passed, 2331 s
  PASS  sdc, ir, routing
  PASS  drc          3 of 3 items passed, 3345 s
  OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 1.0706e+07 (at most 7e+06)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=77899 cell_area_um2=1.5567e+06 wire_length_um=1.1077e+07 power_mw=304.8 setup_slack_ns=0.44175 hold_slack_ns=0.057576 timed_endpoints=1.4393e+05
  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Items of the report (``build/signoff/zomba_srf/report.json``)::

  setup/func/ss_100C_1v60      0.44175 ns, u_vertex.u_vertex_const.u_ram_1.u_macro/dout0[23] to u_vertex.u_vertex_const.const_read_data[23]
  clocks slew/func/tt_025C_1v80  137.59 ps (at most 150), 0 of 32117 pins over
  clocks port_skew ss clk      0.27811 ns (at most 0.5), 0 of 7580 port registers over
  electrical slew ss           0 pins over; worst 0.697 ns at a RAM address pin (at most 1)
  electrical capacitance ss    0 pins over; worst 18.33 fF at a constant RAM output (at most 27.56)
  ir drop/VDD                  0.26322 % (at most 3), 4.74 mV at constant RAM 0
  ir drop/VSS                  0.26039 % (at most 3), 4.69 mV at constant RAM 0
  routing                      0 of 111762 signal nets open, 0 shorts, 0 violations
  size                         77661 cells, buffers and ties aside
  power                        304.8 mW on test=workload at tt_025C_1v80

The project's own checks in the same target::

  final slack on the extracted layout: setup 0.468 ns, hold 0.093 ns
  LISTED outline: floorplan_outline stands in signoff/pending
  Verdict: EQUIVALENT (exit 0)
  SCAN SHIFT PASS: 24 chains, 2742 cycles
  FOUR-STATE PASS
  place 1.340, cts 1.031, grt 0.626, final 0.468: stage margins: every margin met
  rc correlation: FAIL, slack difference 0.894 ns over 0.288 ns; listed in signoff/pending
  views agree

Against sign-off-8 the electrical limits are met at the tighter 1.0 ns slew limit, the stage margin after global routing is met (+0.626 ns against -2.453 ns), and only the outline goal is open. The setup path is a read of a constant RAM, and every slack that touches a RAM, the power and the IR drop are estimates, since the RAMs have a typical timing view only. The release layout is route-18 itself: the flow at 8 threads gave the same stage figures as route-18 at 4 and 7 threads (1,172 overflowing gcell edges, +1.340, +1.031, +0.626 and +0.468 ns). The endpoint correlation and the global route's overflow stay listed in ``signoff/pending`` (``band.rst``).

CI (``.ci/run`` on a clean clone of commit 6c7a14c, whose flow is that of this run, with an empty HOME and build folder) passed in 15 minutes 39 seconds with the same correlation figure.
