sign-off-8: the release run of release 1.0
==========================================

``make signoff`` on a clean checkout of commit 4999f5f with an empty build folder: the flow from synthesis to the GDS (route-8, 8 threads), then ``signoff run signoff/zomba_srf.toml`` and the project's own checks, in 72 minutes. The make target ended without error::

  PASS  lock, design, size, structure, bench, coverage, crossings, equiv, placement, mutants, grid, gatesim
  PASS  antenna      1 of 1 items passed, 565 s
  PASS  rtl, macros, power, parasitics
  OPEN  electrical   15 of 19 items passed, 1229 s
          fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew28113/A 2.557 ns (at most 1.5), load_slew26933/A 2.557 ns (at most 1.5)
          fail slew/func/tt_025C_1v80: 2 pins over; worst load_slew28113/A 1.785 ns (at most 1.5), load_slew26933/A 1.785 ns (at most 1.5)
  PASS  corners      12 of 12 items passed, 1232 s
  PASS  slack        45 of 45 items passed, 1233 s
  PASS  ir, lvs, exceptions, constrained
  PASS  clocks       16 of 16 items passed, 2301 s
  PASS  sdc, routing
  PASS  drc          3 of 3 items passed, 3543 s
  OPEN  goals        2 of 3 items passed, 0 s
          fail die_area_um2: 1.0706e+07 (at most 7e+06)
  PASS  record       18 of 18 items passed, 0 s
  figures: synth_cells=76573 cell_area_um2=1.5109e+06 wire_length_um=1.0876e+07 power_mw=290.19 setup_slack_ns=0.14535 hold_slack_ns=0.063812 timed_endpoints=1.416e+05
  SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: electrical, goals

The project's own checks in the same target::

  final slack on the extracted layout: setup 0.156 ns, hold 0.091 ns
  LISTED outline: floorplan_outline stands in signoff/pending
  Verdict: EQUIVALENT (exit 0)
  SCAN SHIFT PASS: 24 chains, 2742 cycles
  FOUR-STATE PASS
  stage margins: not met after grt (place +1.259, tree +0.907, global route -2.453, final +0.156 ns)
  rc correlation: FAIL, slack difference 2.767 ns over 0.288 ns; listed in signoff/pending
  views agree

Against sign-off-7 the npc.2 faults are gone, since the ECO keeps each ``and2_0`` a site from its neighbours. The ECO's last round left three nets in the north band, where the global route is 125% full, routed with detours and over the slew limit; their drivers are already at their largest size, so the upsizing that mends such nets in earlier rounds could not. They are listed in signoff/pending with that cause.

A first run of the same target on commit 9fe7202 was stopped once its electrical check had found these three pins, which signoff/pending did not yet name, and started again on 4999f5f, which adds only that row. Both runs built the same layout (the ECO ended at +0.156 ns setup with three slew faults in each).
