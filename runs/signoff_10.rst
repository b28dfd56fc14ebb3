sign-off-10: the release run of release 1.2
===========================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 1ff6c09 with an empty build folder: the flow from synthesis to the GDS (route-20, 8 threads), then ``signoff run signoff/zomba_srf.toml --record`` and the project's own checks, in 64 minutes. The make target ended without error, and the run wrote ``runs/signoff.csv``::

  PASS  lock, design, size, structure, bench, coverage, grid, equiv, crossings, gatesim, mutants, rtl
  PASS  placement, parasitics
  PASS  electrical   19 of 19 items passed, 885 s
  PASS  corners      12 of 12 items passed, 886 s
  PASS  slack        45 of 45 items passed, 887 s
  PASS  macros, antenna, power, lvs, exceptions
  PASS  clocks       16 of 16 items passed, 1793 s
  PASS  constrained, sdc, ir, routing
  PASS  drc          3 of 3 items passed, 2845 s
  OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 1.0706e+07 (at most 7e+06)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=77899 cell_area_um2=1.5528e+06 wire_length_um=1.1107e+07 power_mw=304.73 setup_slack_ns=0.13816 hold_slack_ns=0.042099 timed_endpoints=1.4393e+05
  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Items of the report (``build/signoff/zomba_srf/report.json``)::

  setup/func/ss_100C_1v60        0.13816 ns, u_pixel.u_tex_path.request_stage[3] to the enable of u_pixel.u_tex_edge.u_request_lane.g_spare[0].u_spare_gate
  hold/func/ff_n40C_1v95         0.042099 ns, u_pixel.u_slice_1.src0[88] to u_pixel.u_slice_1.upper[30] (scan input)
  clocks slew/func/tt_025C_1v80  136.36 ps (at most 150), 0 of 32117 pins over
  clocks port_skew ss clk        0.31505 ns (at most 0.5), 0 of 7580 port registers over
  electrical slew ss             0 pins over; worst 0.714 ns at a RAM address pin (at most 1)
  electrical capacitance ss      0 pins over; worst 19.08 fF at a constant RAM output (at most 27.56)
  ir drop/VDD                    0.26333 % (at most 3), 4.74 mV at constant RAM 0
  ir drop/VSS                    0.2605 % (at most 3), 4.69 mV at constant RAM 0
  routing                        0 of 111145 signal nets open, 0 shorts, 0 violations
  size                           77661 cells, buffers and ties aside
  power                          304.7 mW on test=workload at tt_025C_1v80 (clock 46.9 mW)

The project's own checks in the same target::

  final slack on the extracted layout: setup 0.449 ns, hold 0.069 ns
  LISTED outline: floorplan_outline stands in signoff/pending
  Verdict: EQUIVALENT (exit 0)
  SCAN SHIFT PASS: 24 chains, 2742 cycles
  FOUR-STATE PASS
  place 1.340, cts 0.981, grt 0.486, final 0.449: stage margins: every margin met
  rc correlation: FAIL, slack difference 0.604 ns over 0.288 ns; listed in signoff/pending
  views agree

The release layout is route-20 itself: the flow at 8 threads gave the same stage figures, overflow (1,062 gcell edges) and correlation as route-20 in the working build and as corr-2, which ran the last stages at 6 threads.

Against sign-off-9, the clock-pin slew, hold and the electrical limits keep their margins, power is 304.7 mW against 304.8 mW, and the setup slack fell from +0.442 to +0.138 ns. The new worst setup path is a clock-gating check: a texture request bit runs from the pixel control region to a spare clock gate of the texture edge unit in the south channel, through eleven repeaters and two gates. The flow's own extraction gives the same path +0.449 ns. Sign-off's extraction puts more capacitance on it: 6 to 8% on its long data nets and 6 to 18% on the clock trunk nets of its launch branch (``clknet_2_0_0_clk``, for one, 206.4 fF in the flow and 243.3 fF at sign-off), which make the launch clock 0.163 ns later and the data 0.227 ns slower. The trunks came out the same way on sign-off-9's layout (1 to 21% over the flow's figure), where the worst path was a RAM read. Over all nets the sign-off figure is at or under the flow's (median 0.86, and 1.00 on nets over 50 fF), so the difference is particular to the trunks and some long nets, and the ECO's setup margin of 0.15 ns does not cover it on such paths. It is listed as a weakness of the flow's extraction against sign-off's; no fix was made in this release.

Every slack that touches a RAM, the power and the IR drop are estimates, since the RAMs have a typical timing view only. The endpoint correlation and the global route's overflow stay listed in ``signoff/pending`` (``quad.rst``, ``correlation.rst``).
