Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - synth-1
     - n = 4
     - synthesis
     - -1.52
     - -62.9
     - not timed
     - not routed
     - not routed
     - 87,791 cells, 1.229 mm2 of cells
   * - place-1
     - n = 4, pixel rework in progress
     - detailed placement
     - -1.44
     - -32
     - not timed
     - global-route estimate: 74% of the die over capacity
     - not routed
     - 6.999 mm2 die, 55.8% start
   * - synth-2
     - n = 3
     - synthesis
     - 0.00 (met)
     - 0
     - not timed
     - not routed
     - not routed
     - 78,524 cells, 1.110 mm2 of cells
   * - place-2
     - n = 3
     - detailed placement
     - +0.27
     - 0
     - not timed
     - not routed
     - not routed
     - 6.783 mm2 die, 54.8% start
   * - grt-1
     - n = 3
     - global route (stops before detailed routing)
     - -1.55 (clock tree: -0.32)
     - -78.9
     - ss -0.40, ff -0.16 (clock tree: met)
     - 79% of the die over capacity
     - not routed
     - 1.876 mm2 of cells, 78% utilization
   * - flow-2
     - n = 3
     - global route (stops before detailed routing)
     - -1.136 (placement +0.153, clock tree +0.216)
     - -50.0
     - ss -0.179 (clock tree: met)
     - 130% of met1 to met4 capacity in demand
     - not routed
     - 78,687 cells
   * - w1 to w17
     - n = 3 (n = 2 in w11, w14, w15)
     - global route
     - see ``grt_2.rst``
     -
     -
     - 83.5% to 128% of capacity in demand, none fits
     - w7: 633,042 after three passes, stopped
     - up to 6.98 mm2 die
   * - grt-2
     - n = 3, middle channel
     - global route (stops before detailed routing)
     - -2.108 (placement -0.888, clock tree -0.391)
     - -145.9
     - ss -0.656 (clock tree: met)
     - 114.8% of met1 to met4 capacity in demand
     - not routed
     - 76,540 cells, 6.737 mm2 die, 54.9% start
   * - grt-3
     - n = 3, middle channel, band rounding fixed
     - global route (stops before detailed routing)
     - -1.811 (placement +0.453, clock tree +0.276)
     - -181.4
     - ss -0.509 (clock tree: met)
     - 115.3% of met1 to met4 capacity in demand
     - not routed
     - 76,540 cells, 6.737 mm2 die, 54.9% start
   * - wA to wC
     - netlist of grt-3, taller dies
     - global route
     -
     -
     -
     - 97.5% (7.27 mm2), 79.1% (7.75 mm2) and 85.0% of capacity in demand, none fits
     - not routed
     - 7.27 to 7.75 mm2 die, beyond the limit
   * - route-1
     - n = 3, commit ca472a2
     - GDS, with the ECO, hand-off views and correlation
     - -0.676 (global route -1.811)
     - -19.4
     - ss +0.047, ff -0.014
     - 115.3% of met1 to met4 capacity in demand
     - 590,757 router violations, 592,847 after the ECO
     - 76,540 cells, 6.737 mm2 die, 54.9% start
   * - sign-off-3
     - route-1
     - whole sign-off
     - -0.525 (func, ss)
     -
     - -0.081 (func, tt)
     -
     - 33,993 m3.2 and 27,662 m1.2 faults in the GDS
     - SIGNOFF FAIL, 15 checks pass, see ``signoff_3.rst``
   * - route-2
     - n = 3, commit 9cfc573, ports buffered
     - GDS, with the ECO, hand-off views and correlation
     - -0.458 (global route -1.833)
     - -12.4
     - ss +0.020, ff +0.015
     - 114.8% of met1 to met4 capacity in demand
     - 576,305 router violations, 577,813 after the ECO
     - 76,525 cells, 6.737 mm2 die, 54.9% start
   * - wD, wE
     - route-2 with clock trees for 150 and 200 ps
     - GDS
     - wE -1.659 (global route: wD -2.308, wE -3.834)
     - wE -31.1
     - wE ss +0.029, ff +0.005
     - not read
     - wE 602,317 after the ECO
     - see ``route_2.rst``
   * - sign-off-4
     - route-2
     - whole sign-off
     - -0.433 (func, ss)
     -
     - -0.073 (func, ff)
     -
     - 31,985 m3.2 and 27,322 m1.2 faults in the GDS
     - SIGNOFF OPEN, 22 checks pass, see ``signoff_4.rst``
   * - w18 to w20
     - trial RTL with per-bank datapath slices (not kept), 76,816 cells
     - global route
     - -2.715 (w18), -4.975 (w19), -2.297 (w20)
     -
     -
     - 117.1%, 125.1% and 137.9% of capacity in demand
     - not routed
     - route-1 floorplan, see ``route_2.rst``
   * - w21 to w33
     - route-2's flow and netlist (w24 to w26, w29: the slice trial's; w30 to w33: slices with decoded slot selects), with met5 signals, larger dies, padding, fenced quad headers or west pins by row orientation
     - global route
     - -0.812 (w24) to -2.793 (w23)
     -
     -
     - 68.1% (w32, 8.15 mm2) to 114.3% of capacity in demand, none fits
     - not routed
     - 6.737 to 8.15 mm2 die, see ``routing_review.rst``
   * - sign-off-1, sign-off-2
     - clock-tree DEF of grt-2
     - whole sign-off
     -
     -
     -
     -
     - no GDS
     - SIGNOFF OPEN, 15 checks pass, see ``signoff_1.rst``
   * - bench-1
     - RTL, n = 3
     - sign-off lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     - see `Sign-off excerpts`_
   * - bench-2
     - RTL of fbdb1e9
     - sign-off design, bench, coverage, mutants
     -
     -
     -
     -
     -
     - mutants 24 of 30 (bar 26), see `Sign-off excerpts`_
   * - bench-3
     - RTL of fbdb1e9, testbench with directed tests for the survivors
     - sign-off lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     - mutants 28 of 30 and 20 of 20, coverage 100% of lines and branches
   * - bench-5
     - RTL of route-3
     - sign-off lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     - 76,770 cells; mutants 30 of 30 and 20 of 20, coverage 100% of lines and branches
   * - attempt-4
     - RTL of route-3
     - global route at the specification's outline
     - -2.32
     -
     - -0.40 (before repair)
     - 103.7% of met1 to met4, 441,701 tracks over on 73.8% of the die
     - not routed
     - 6.722 mm2 die, 54.9% start
   * - outline-1
     - RTL of route-3
     - global route
     - -1.71
     - -121.1
     - -0.07
     - 44.3%, 23,857 tracks over on 3.9% of the die
     - not routed
     - 9.688 mm2 die, 24.3% start
   * - v1 to v8
     - RTL of route-3
     - global route at the outline of route-3
     -
     -
     -
     - 2,678 to 78,028 tracks over, see ``route_3.rst``
     - not routed
     - 10.706 mm2 die
   * - route-3
     - RTL of route-3
     - final (GDS)
     - -0.628
     - -1.87
     - +0.057
     - 36.8%, 2,678 tracks over on 0.6% of the die at global route
     - 0 router violations
     - 10.706 mm2 die, 20.4% start
   * - sign-off-5
     - final layout of route-3
     - whole sign-off
     - -0.642
     -
     - +0.051
     - routing passes
     - one npc.2 fault, LVS clean
     - SIGNOFF FAIL: 21 passed, crossings and lvs failed, six open, see ``signoff_5.rst``
   * - route-4
     - RTL of 42dbc0f
     - final (GDS)
     - +0.018
     - 0
     - +0.013
     - 37.5%, 13,884 tracks over on 3.3% of the die at global route
     - 0 router violations
     - 10.706 mm2 die, 76,752 cells
   * - sign-off-6
     - final layout of route-4
     - whole sign-off
     - met
     -
     - met
     - routing, see ``signoff_6.rst``
     - see ``signoff_6.rst``
     - setup and hold met, LVS clean; clocks, electrical, pulse width, antennas and the outline open
   * - route-5
     - RTL of 42dbc0f, designed clock tree
     - final (GDS), ``make check``
     - +0.152
     - 0
     - +0.021
     - 9,170 gcell edges over at global route
     - 0 router violations
     - place +1.345, tree +0.948, global route -1.534 ns
   * - clock-1 to clock-8
     - route-4's placement or route-6's route
     - clock tree and ECO trials, see ``clock_tree.rst``
     - -0.355 to +0.165
     -
     - +0.001 to +0.096
     - 
     - 0 router violations
     - sign-off's clocks, slack and electrical groups met on clock-6
   * - route-6
     - RTL of 42dbc0f, set-up of 63c2ed3
     - final (GDS), ``make check``
     - -0.355
     - -0.497
     - +0.090
     - 8,034 gcell edges over at global route
     - 0 router violations
     - the vertex file's gate enables 0.355 ns short after the ECO
   * - route-7
     - RTL of 42dbc0f, flow of 011b739
     - final (GDS), ``make final``, ``make correlation``, ``make margins``, ``make views``
     - +0.165
     - 0
     - +0.091
     - 8,034 gcell edges over at global route, 17,577 tracks before repair
     - 0 router violations
     - place +1.259, tree +0.907, global route -2.453 ns; RC table within 2% on every layer
   * - sign-off-7
     - final layout of route-7
     - whole sign-off, ``--record``
     - +0.143
     -
     - +0.064
     - routing passes
     - two npc.2 faults, LVS clean
     - SIGNOFF FAIL: 26 passed, antenna (a stale pending row) and drc failed, goals open, see ``signoff_7.rst``
   * - route-8, sign-off-8
     - release 1.0, commit 4999f5f
     - ``make signoff`` from an empty build folder
     - +0.145 (flow +0.156)
     - 0
     - +0.064 (flow +0.091)
     - 8,034 gcell edges over at global route, routing passes
     - DRC and LVS clean, 0 router violations
     - SIGNOFF OPEN: 28 passed; electrical (3 slew pins) and the outline open, see ``signoff_8.rst``
   * - band-1 to band-17
     - RTL of 04cdc17 (band-1 to band-8) or f7998c2, flows between them
     - global route, see ``band.rst``
     - -2.740 to +0.679 after global route
     -
     -
     - 830 to 9,706 gcell edges over at global route
     - not routed
     - hot spot, gate and global-route repair trials
   * - bench-6
     - RTL of f7998c2
     - ``--only lock,design,bench,coverage,mutants``
     -
     -
     -
     -
     -
     - bench, coverage (100% of 1,045 lines and 362 branches) and mutants (30 of 30, 20 of 20) pass; issue 99.27% and 97.83%
   * - route-11
     - RTL of f7998c2, band-6's flow
     - ECO, stopped
     - +0.718 after global route
     -
     -
     - 830 gcell edges over at global route
     - 0 router violations
     - 30 program RAM outputs over 0.028 pF with no row above the RAM
   * - route-13
     - route-12's flow at 1.0 ns of slew
     - final (GDS)
     - +0.254
     - 0
     - +0.064
     - 3,155 gcell edges over at global route
     - 0 router violations
     - place +1.287, tree +0.988, global route +0.057 ns; ECO clean in two rounds
   * - route-14
     - RTL of f7998c2, east strip of 60 um
     - final (GDS), ``make correlation``
     - +0.343
     - 0
     - +0.087
     - 1,288 gcell edges over at global route
     - 0 router violations
     - place +1.045, tree +0.969, global route +0.617 ns; met3 C 1.172 of the table, 86.1% of endpoints within 0.288 ns
   * - route-17
     - commit 372ab86's flow
     - final (GDS), ``make correlation``
     - +0.766
     - 0
     - +0.096
     - 3,536 gcell edges over at global route
     - 0 router violations
     - place +1.272, tree +1.022, global route +0.679 ns; layers within 3.1%, 93.9% of endpoints within 0.288 ns
   * - route-18
     - commit 4797e6e's flow (the flow of release 1.1)
     - final (GDS), ``make correlation``
     - +0.468
     - 0
     - +0.093
     - 1,172 gcell edges over at global route
     - 0 router violations
     - place +1.340, tree +1.031, global route +0.626 ns; layers within 4.1%, 91.6% of endpoints within 0.288 ns
   * - sign-off-9
     - release 1.1, commit fbd2192, route-18's layout
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.442 (flow +0.468)
     - 0
     - +0.058 (flow +0.093)
     - 1,172 gcell edges over at global route, routing passes
     - DRC and LVS clean, 0 router violations
     - SIGNOFF OPEN: 28 passed; the outline open; stage margins met; see ``signoff_9.rst``
   * - quad-1 to quad-8
     - route-18's netlist and floorplan with the pixel control region arranged eight ways (``quad.rst``)
     - global route
     - +0.583 at best (quad-8)
     - 0
     - not repaired
     - 1,079 to 7,158 gcell edges over at global route, 104% to 152% at worst
     - not routed
     - none better than route-18 with the stage margins met
   * - route-19
     - commit a3445fb (RAM clock chains, design review row ah)
     - final (GDS), ``make correlation``
     - +0.441
     - 0
     - +0.098
     - 1,049 gcell edges over at global route
     - 0 router violations
     - place +1.340, tree +0.981, global route +0.617 ns; 90.8% of endpoints within 0.288 ns; sign-off's slack, electrical, clocks and crossings checks pass (+0.452 / +0.085 ns)
   * - corr-1, corr-2
     - route-19's tree with the clock trunk layers and the estimate from the extraction rules (corr-1), and with the constraints read on the wires (corr-2, ``correlation.rst``)
     - final (GDS), ``make correlation``
     - +0.225, +0.449
     - 0
     - +0.099, +0.069
     - 1,056 and 1,062 gcell edges over at global route
     - 0 router violations
     - global route +0.490 and +0.486 ns; 96.5% and 95.0% of endpoints within 0.288 ns
   * - route-20
     - commit 1ff6c09 (the flow of release 1.2)
     - final (GDS), ``make correlation``, ``make views``
     - +0.449
     - 0
     - +0.069
     - 1,062 gcell edges over at global route
     - 0 router violations
     - place +1.340, tree +0.981, global route +0.486 ns; layers within 3.8%, 95.0% of endpoints within 0.288 ns; views agree
   * - sign-off-10
     - release 1.2, commit 1ff6c09, route-20's layout
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.138 (flow +0.449)
     - 0
     - +0.042 (flow +0.069)
     - 1,062 gcell edges over at global route, routing passes
     - DRC and LVS clean, 0 router violations
     - SIGNOFF OPEN: 28 passed; the outline open; stage margins met; see ``signoff_10.rst``
   * - const-bench-12
     - release 1.2's RTL with release 1.3's testbench patch
     - testbench (Verilator)
     - 
     - 
     - 
     - 
     - 
     - workload 1,391 errors, vertex 349, apb 5: BENCH FAIL, as it must; see ``eco_const_commit.rst``
   * - eco-1
     - commit 1ff6c09's layout, the constant commit's netlist (78,045 cells)
     - ECO to final, repairs free
     - +0.306
     - 0
     - +0.069
     - 
     - 0 router violations
     - 942 cells added, 231 removed, 64 resized, 16 moved; not taken
   * - eco-2
     - as eco-1
     - ECO, start cells held at their size
     - 
     - 
     - 
     - 
     - 
     - six runs stopped at the clock-pin slew repair on start clock buffers (ODB-0368); new clocks moved to clkbuf_16 leaves through tap buffers
   * - eco-3
     - commit 25ee952 (release 1.3's ECO)
     - ECO to final, ``make eco-checks``
     - +0.365
     - 0
     - +0.071
     - 
     - 0 router violations
     - 941 cells added, 231 removed, 0 resized, 0 moved, 4,105 nets routed again (sign-off's figures); EQUIVALENT; scan shift, four-state, views pass; abstract's antenna figures differ on 5 pins
   * - eco-4
     - as eco-3, port nets held from the repairs
     - ECO to final
     - 
     - 
     - 
     - 
     - 
     - 71 slew violations left; not taken
   * - so-eco-1
     - eco-3's layout
     - ``signoff run signoff/zomba_srf_const_commit.toml --only frozen,goals,slack,electrical,clocks``
     - +0.123 (flow +0.365)
     - 0
     - +0.046 (flow +0.071)
     - 
     - 
     - frozen, slack, electrical and clocks pass; see ``eco_const_commit.rst``
   * - sign-off-11
     - commit 25ee952, release 1.2's database rebuilt, then the ECO
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.138 (release 1.2)
     - 0
     - +0.042 (release 1.2)
     - 1,062 gcell edges over at global route
     - DRC and LVS clean (release 1.2)
     - release 1.2: SIGNOFF OPEN, 28 passed, sign-off-10's figures; the ECO: parasitics FAIL on 204 nets of the new flops, run stopped
   * - sign-off-12
     - commit 46b94a3, the ECO on sign-off-11's database
     - ``make eco-layout``, ``signoff run signoff/zomba_srf_const_commit.toml --record``, ``make eco-checks``
     - +0.123 (flow +0.365)
     - 0
     - +0.046 (flow +0.071)
     - 
     - DRC and LVS clean, 0 router violations
     - SIGNOFF OPEN: 29 passed; the outline open; frozen and the ECO's goals pass; own checks pass
   * - eco-5
     - commit d044fca (release 1.3's ECO), port nets given back release 1.2's wiring
     - ECO to final, ``make eco-checks``
     - +0.365
     - 0
     - +0.071
     - 
     - 0 router violations
     - 6 port nets re-laid by the router given back their wiring, 1 neighbour routed again, none left re-laid; 1,082 nets routed again by the script; EQUIVALENT; scan shift, four-state, views pass with the abstract equal to release 1.2's, antenna figures included
   * - sign-off-13
     - commit d044fca (release 1.3), release 1.2's database rebuilt, then the ECO
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.123 (flow +0.365)
     - 0
     - +0.046 (flow +0.071)
     - 1,062 gcell edges over at release 1.2's global route
     - DRC and LVS clean, 0 router violations
     - release 1.2: SIGNOFF OPEN, 28 passed, sign-off-10's figures; the ECO: SIGNOFF OPEN, 29 passed, the outline open, frozen and the ECO's goals pass (941 added, 231 removed, 0 moved, 4,098 nets routed again); own checks pass on both layouts, the ECO's abstract equal to release 1.2's
   * - extract-1
     - release 1.2's layout (sign-off-13's rebuild of route-20), parasitics from OpenROAD's extractor as the ECO stage of commit 0524718 runs it
     - final-stage timing on the ECO database, ``scripts/signoff_agreement.py`` against sign-off-13's timing
     - +0.137 (sign-off +0.138; the flow's own extraction +0.449)
     - 0
     - +0.042 (sign-off +0.042; the flow's own extraction +0.069)
     - 
     - 
     - R and C equal to sign-off's on every net; 984 of the 1,000 worst endpoints within 0.096 ns of sign-off (825 before), 16 output ports 0.463 ns pessimistic; see ``extraction.rst``
   * - bench-14
     - commit 5f2b740 (the constant commit in the RTL)
     - ``signoff run --only lock,design,bench,coverage,mutants -j 4``
     - 
     - 
     - 
     - 
     - 
     - lock, design, bench, coverage and mutants pass; pixel 99.09%, vertex 96.64%; one mutant drawn in the commit logic, caught
   * - route-21
     - commit 38d3197 (the constant commit in the RTL, band at 0.525)
     - final
     - +0.540 (the tool's own extraction)
     - 0
     - +0.082
     - 2,217 gcell edges over at global route
     - 0 router violations
     - place +0.901, tree +1.012, global route +0.428 ns; see ``release_14.rst``
   * - route-22
     - commit 0524718 (OpenROAD's extraction)
     - ECO, final, ``make correlation``, ``make views``
     - +0.486
     - 0
     - +0.083
     - 2,217
     - 0 router violations
     - met3 and met4 C at 1.151 and 1.102 of the table; 91.5% within 0.288 ns; views agree
   * - route-23
     - route-22 with the table derived again (commit 9671e73)
     - final, ``make correlation``
     - +0.173
     - 0
     - +0.091
     - 1,894
     - 0 router violations
     - place +0.862, tree +0.845, global route +0.159 ns; layers within 2%, 97.4% within; 8 ECO rounds
   * - route-24
     - route-23 with RAM read buffers in global placement and the RAM clock fallback (not kept)
     - final
     - +0.470
     - 0
     - +0.083
     - 721
     - 0 router violations
     - place +0.093 ns (a reset recovery path), tree +0.951, global route +0.536 ns; 10 RAM clock pins on the fallback
   * - route-25
     - route-23 with the scaled estimate, corr-3 (not kept)
     - global route
     - 
     - 
     - 
     - 1,617
     - 
     - global route -0.058 ns; ECO not completed
   * - route-26
     - route-25 with the tree built on release 1.2's met3 and met4 scaling (not kept)
     - global route
     - 
     - 
     - 
     - 
     - 
     - tree +0.708 ns, 0.485 ns skew; global route -0.266 ns
   * - route-27
     - route-25 with chains ordered by clock leaf (not kept)
     - global route
     - 
     - 
     - 
     - 6,011
     - 
     - tree +0.678, global route -0.937 ns
   * - route-28
     - route-23 with the ECO's round stop, first form
     - final
     - +0.247
     - 0
     - +0.091
     - 1,894
     - 0 router violations
     - 2 ECO rounds, 6,804 cells added
   * - route-29
     - commit 451fb9d, the flow of release 1.4 (b718fa1)
     - final, ``make correlation``, ``make views``, ``make margins``
     - +0.247
     - 0
     - +0.091
     - 1,894
     - 0 router violations
     - place +0.862, tree +0.845, global route +0.159 ns (listed); layers within 1.7%, 98.3% within, 0.569 ns; views agree
   * - so-29
     - route-29's final layout
     - ``signoff run --only slack,electrical,clocks``
     - +0.385
     - 0
     - +0.091
     - 
     - 
     - slack, electrical and clocks pass; ``make agreement``: hold equal, 17 output ports 0.40 ns apart
   * - route-30
     - route-29 with route-24's RAM read buffers, 4 threads (not kept)
     - final
     - +0.470
     - 0
     - +0.083
     - 721
     - 0 router violations
     - the figures of route-24
   * - so-30
     - route-30's final layout
     - ``signoff run --only slack,electrical,clocks``
     - +0.487
     - 0
     - +0.083
     - 
     - 
     - slack, electrical and clocks pass
   * - route-31
     - commit 0a4b0f1 with the placement repair without size-downs, in a clone (not kept)
     - global route (stopped)
     - +0.479 at global route
     - 0
     - -0.133 at global route
     - 1,909
     - not routed
     - place +1.329, tree +0.978, global route +0.479 ns (0.002 ns under its margin)
   * - route-32
     - commit 0489162 in a clone; release 1.4 (db71288) adds the final timing's read order and the GDS hole fill, with the same DEF
     - final, ``make correlation``, ``make views``, ``make margins``
     - +0.428 (OpenROAD's timer; +0.426 in the place-and-route timer)
     - 0
     - +0.029 (+0.087 with the constraints read after the parasitics, and in the place-and-route timer)
     - 1,870
     - 0 router violations
     - every stage margin met: place +1.329, tree +0.978, global route +0.632 ns; layers within 3.8%, 95.5% within, 0.556 ns; views agree; 3,519 ECO cells
   * - sign-off-14
     - commit b718fa1 (release 1.4's first release run), route-29's layout built again
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.385 (flow +0.247)
     - 0
     - +0.091 (flow +0.091)
     - 1,894 gcell edges over at global route
     - DRC and LVS clean, 0 router violations
     - SIGNOFF OPEN, 28 passed, the outline open; power 307.5 mW; own checks pass with the listed items; see ``signoff_14.rst``
   * - sign-off-14b
     - commit f8f2520, route-32's layout built again
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.428 (flow +0.428)
     - 0
     - +0.087 (flow +0.029)
     - 1,870 gcell edges over at global route
     - DRC failed once (m3.7, a met3 hole of 0.096 um2); LVS clean
     - SIGNOFF FAIL, 27 passed; ``make agreement`` failed (481 endpoints 0.193 ns apart); see ``signoff_14.rst``
   * - sign-off-14c
     - commit db71288 (release 1.4), route-32's layout built again, one met3 hole filled in the GDS
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.428 (flow +0.428)
     - 0
     - +0.087 (flow +0.087)
     - 1,870 gcell edges over at global route
     - DRC and LVS clean, 0 router violations
     - SIGNOFF OPEN, 28 passed, the outline open; power 301.4 mW; every stage margin met; agreement met; own checks pass with the listed items; see ``signoff_14.rst``
   * - route-33
     - commit 7fe7e9c (the vertex start kept in the input buffer, RAM inputs held to 0.5 ns)
     - final, ``signoff run --only slack,electrical``
     - +0.333 (sign-off +0.3328)
     - 0
     - +0.072 (sign-off +0.0716)
     - 2,804
     - 0 router violations
     - global route -0.481 ns, 0.962 ns under its margin; every RAM input within 0.5 ns at sign-off; see ``release_15.rst``
   * - route-34
     - commit 5d6c67a, built again on d6f9169 with the same figures; release 1.5 (8daecb0) has the same DEF
     - final, ``make views``, ``make scan-sim``, ``make correlation``, ``make margins``
     - +0.329 (OpenROAD's timer)
     - 0
     - +0.088
     - 2,690
     - 0 router violations
     - place +1.350, tree +0.956 met, global route -0.216 ns not met (listed); layers within 6.8%, 93.4% within, 0.685 ns; hand-off netlist shifts; 4,025 ECO cells; see ``release_15.rst``
   * - exp-ram
     - route-34's commit with release 1.4's RAM view set-up, in a worktree (not kept)
     - final
     - +0.544
     - 0
     - not read
     - 2,481
     - 0 router violations
     - global route -0.415 ns, so the RAM limit is not the cause of the global-route miss; see ``release_15.rst``
   * - sign-off-15
     - commit 8daecb0 (release 1.5), route-34's layout built again
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.329 (flow +0.329)
     - 0
     - +0.088 (flow +0.088)
     - 2,690 gcell edges over at global route
     - DRC and LVS clean, 0 router violations
     - SIGNOFF OPEN, 28 passed, the outline open; power 301.2 mW; global-route margin listed; agreement met; own checks pass with the listed items; see ``signoff_15.rst``
   * - late-1
     - route-34's tree database; the nets of late paths given a length limit before each global route (script not kept)
     - global route
     - -0.884
     - -1.673
     - -0.045
     - 2,808
     - not routed
     - worse than route-34; see ``release_16.rst``
   * - reroute-1
     - route-34's tree database; a full global route after each repair round (script not kept)
     - global route
     - -0.192
     - -0.192
     - not read
     - 3,565
     - not routed
     - see ``release_16.rst``
   * - reroute-2
     - reroute-1 with late-1's length limits after each repair
     - global route
     - +0.467
     - 0
     - not read
     - 1,494
     - not routed
     - under the 0.481 ns margin; see ``release_16.rst``
   * - reroute-3
     - reroute-2 repeated up to four rounds
     - global route
     - -1.655
     - -86.2
     - not read
     - 2,942
     - not routed
     - no convergence (+0.591, +0.534, then -1.655 ns); see ``release_16.rst``
   * - adj-1
     - route-34's commit with 0.35 of met1 kept back at global route, in a worktree (not kept)
     - final, ``make correlation``, ``make margins``
     - +0.274
     - 0
     - +0.080
     - 919
     - 0 router violations
     - global route +0.706 ns; 98.1% within, 0.609 ns; see ``release_16.rst``
   * - route-35
     - commit f0ea810 (0.30 of met1 kept back at global route); release 1.6 has the same DEF
     - final, ``make flow-check floorplan-check equiv four-state margins correlation views``
     - +0.403 (OpenROAD's timer)
     - 0
     - +0.083
     - 628
     - 0 router violations
     - place +1.350, tree +0.956, global route +0.705 ns, every margin met; layers within 6.7%, 97.8% within, 0.630 ns; 1 ECO round, 3,339 cells; see ``release_16.rst``
   * - adj-2
     - route-35 with 0.50 of met2 kept back at global route, in a worktree (not kept)
     - global route
     - +0.477
     - 0
     - not read
     - 3,988
     - not routed
     - under the 0.481 ns margin; stopped; see ``release_16.rst``
   * - exp-long
     - route-35 with signal nets over 800 um held to met3 and met4 (not kept)
     - final, ``make correlation``
     - +0.350
     - 0
     - +0.083
     - 589
     - 0 router violations
     - 96.2% within, 0.698 ns; not taken; see ``release_16.rst``
   * - sign-off-16
     - commit 3329ccc (release 1.6), route-35's layout built again
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
     - +0.403 (flow +0.403)
     - 0
     - +0.083 (flow +0.083)
     - 628 gcell edges over at global route
     - DRC and LVS clean, 0 router violations
     - SIGNOFF OPEN, 28 passed, the outline open; power 300.7 mW; every stage margin met; agreement met; own checks pass with the listed items; see ``signoff_16.rst``

Commits: synth-1 and place-1 ran on the first versions of the two halves, before commit 41a4d5b; synth-2 on commit b7bd2ec and place-2 on commit 61eb6cd; grt-1 on the netlist of b7bd2ec with the stage scripts of commit 88320c8; bench-1 on commit 0b1f5d8.

Slacks are at ss_100C_1v60 with the functional constraints, ideal clocks before the clock tree. Every slack that ends at or starts from a RAM pin is an estimate, because the RAMs have a typical Liberty view only.

grt-2 ran on commit cc7b920 and grt-3 on commit db1332e; the what-ifs w1 to w17 on the RTL of commit c04eb17 (w1 to w10) and cc7b920 (w11 to w17) with the changes listed in their record. The slack columns of grt-2 and grt-3 take the worst of both corners.

route-5 is ``make check`` on commit 7e8fa00, route-6 on commit 488ae41, and route-7 ``make final`` and the later targets on commit fd196b5, whose flow is that of 011b739; all on 8 threads from an empty build folder. The clock trials are described in ``clock_tree.rst``.

route-1 ran on commit ca472a2 on 8 threads, and was built again from an empty folder with the same figures. wA to wC took the netlist of grt-3 with the die heights listed in ``route_1.rst``. sign-off-3 read the final layout of route-1. route-2 ran on commit 9cfc573 on 8 threads and sign-off-4 read its final layout; wD and wE changed only the clock tree settings of route-2, on 4 threads. w18 to w20 took a trial RTL, branched from commit ca472a2 and not kept, to global route on 4 threads.

route-3, bench-5, attempt-4, outline-1 and v1 to v8 ran on the RTL of commit 846f677 with its testbench of commit 2fc6659, on 8 threads for route-3 and 4 for the trials; route-3 was run again by ``make check`` from the flow of commit 23b0a29 with the same figures. route-4 is ``make check`` from an empty folder at commit 1a4601c on 8 threads.

band-1 to band-17 and route-9 to route-18 ran on 4 to 8 threads from the commits named in ``band.rst``; bench-6 is ``signoff run signoff/zomba_srf.toml --only lock,design,bench,coverage,mutants -j 2`` on the RTL of f7998c2.

late-1 and reroute-1 to reroute-3 ran the global-route stage alone on route-34's tree database, on 4 threads. adj-1 ran on 8 threads, route-35's flow first on 6 threads and then on 8 threads with the same DEF byte for byte, exp-long on 7 threads and adj-2 on 6.

const-bench-12 ran the testbench patch of commit c590789 on the RTL of commit 1ff6c09. eco-1, eco-2 and eco-4 ran versions of the ECO script between commits c590789 and f85ef04 that were not kept, on 8 threads; eco-3 is the script of commit f85ef04, and ``make check`` on commit 25ee952 from an empty build folder wrote the same DEF byte for byte. so-eco-1 read eco-3's layout.

Records: ``signoff_16.rst`` (sign-off-16), ``release_16.rst`` (late-1, reroute-1 to reroute-3, adj-1, route-35, adj-2, exp-long), ``signoff_15.rst`` (sign-off-15), ``release_15.rst`` (route-33, route-34, exp-ram), ``signoff_14.rst`` (sign-off-14, sign-off-14b, sign-off-14c), ``release_14.rst`` (route-21 to route-32, so-29), ``extraction.rst`` (extract-1), ``eco_const_commit.rst`` (const-bench-12, eco-1 to eco-4, so-eco-1, sign-off-11, sign-off-12), ``signoff_10.rst``, ``ram_clock.rst`` (route-19), ``quad.rst`` (quad-1 to quad-8), ``correlation.rst`` (corr-1 to corr-5, route-19, route-20), ``band.rst`` (band-1 to band-17, route-9 to route-18), ``signoff_9.rst``, ``synth_1.rst``, ``place_1.rst``, ``synth_2.rst``, ``place_2.rst``, ``grt_1.rst``, ``flow_2.rst``, ``grt_2.rst`` (with w1 to w17 and grt-3), ``signoff_1.rst``, ``route_1.rst`` (with wA to wC), ``signoff_3.rst``, ``route_2.rst`` (with wD and wE), ``signoff_4.rst``, ``rtl_freeze.rst``, ``route_3.rst`` (with bench-5, attempt-4, outline-1 and v1 to v8), ``signoff_5.rst``, ``signoff_6.rst``.

Sign-off excerpts
-----------------

bench-1 is ``signoff run signoff/zomba_srf.toml --only lock,design,bench`` and ``--only coverage,mutants -j 4`` on the RTL at three threads.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 49 s
  figures: bench_pixel_issue_pct=99.16 bench_vertex_issue_pct=97.83 bench_cycles=19384
  PASS  coverage     3 of 3 items passed, 61 s
  PASS  mutants      2 of 2 items passed, 468 s
        note: survivor 3 (all): rtl/srf_program_mem.sv:55: u_program.prog_write inverted in 'host_issue && prog_write', in the logic of u_vertex.u_vertex_seq.vfetch_taken
        note: survivor 18 (all): rtl/srf_reset_sync.sv:27: u_pclk_reset.reset_in_n inverted in 'test_mode ? reset_in_n : sample_1', in the logic of u_pclk_reset.reset_out_n
        note: survivor 30 (all): rtl/srf_quad_table.sv:218: u_pixel.u_quad_table.below_limit[74] stuck at 0 in '(state[s] == FREE) & below_limit[s]', in the logic of u_pixel.u_quad_table.free_vector
        note: survivor 94 (control): rtl/srf_write_arb.sv:130: u_pixel.u_write_arb.force_queue inverted in 'force_queue | ~texel_valid', in the logic of u_pixel.u_write_arb.queue_grant
        note: survivor 107 (control): rtl/srf_pixel_seq.sv:223: u_pixel.u_pixel_seq.at_head stuck at 1 in 'is_export & at_head', in the logic of u_pixel.u_pixel_seq.hold

bench-2 is the same set of checks in a run of ``.ci/run`` on a clean clone of commit fbdb1e9, after the pixel rework (the lock check had no locked files beside that clone, so it printed N/A there)::

  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 71 s
  FAIL  mutants      1 of 2 items passed, 418 s
        note: survivor 2 (all): rtl/srf_quad_table.sv:271: u_pixel.u_quad_table.state_next[464] stuck at 1 (Yosys's $mux, pin Y, bit 0 of 4)
        note: survivor 5 (all): rtl/srf_program_mem.sv:55: u_program.prog_write inverted in 'host_issue && prog_write', in the logic of u_vertex.u_vertex_seq.vfetch_taken
        note: survivor 8 (all): rtl/srf_pixel_seq.sv:192: 'first_below | quarter_group_any[q]' stuck at 1, in the logic of u_pixel.u_pixel_seq.picked_after
        note: survivor 17 (all): rtl/srf_operand_path.sv:284: u_pixel.u_operand_path.result_onehot[70] stuck at 1
        note: survivor 19 (all): rtl/srf_reset_sync.sv:27: u_pclk_reset.reset_in_n inverted in 'test_mode ? reset_in_n : sample_1', in the logic of u_pclk_reset.reset_out_n
        note: survivor 27 (all): rtl/srf_quad_table.sv:248: '~accept_hit[s]' stuck at 1, in the logic of u_pixel.u_quad_table.result_match
        note: survivor 92 (control): rtl/srf_quad_table.sv:225: u_pixel.u_quad_table.texel_written_hit[94] stuck at 1
        note: survivor 105 (control): rtl/srf_quad_table.sv:162: u_pixel.u_quad_table.alloc_group[7] stuck at 1 in 'alloc_valid & alloc_group[s / 8]', in the logic of u_pixel.u_quad_table.alloc_hit

bench-3 repeats them after directed tests were added for the survivors of bench-2, for the protocol models' counterexamples and for the reset cases of the second review::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 56 s
  PASS  coverage     3 of 3 items passed, 58 s
  PASS  mutants      2 of 2 items passed, 313 s
        note: survivor 8 (all): rtl/srf_pixel_seq.sv:192: 'first_below | quarter_group_any[q]' stuck at 1, in the logic of u_pixel.u_pixel_seq.picked_after
        note: survivor 27 (all): rtl/srf_quad_table.sv:248: '~accept_hit[s]' stuck at 1, in the logic of u_pixel.u_quad_table.result_match
  figures: bench_pixel_issue_pct=99.16 bench_vertex_issue_pct=97.83 bench_cycles=19384

bench-4 repeats the checks after tests were added to ``stalls`` for the two survivors of bench-3 (``--only lock,design,bench`` and ``--only coverage,mutants -j 4``)::

  bench     pass
  coverage  pass (100% of lines and branches)
  mutants   100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught

One mutant counts as caught because it hangs the ``drops`` run.

The early sign-off of place-2 (``signoff run signoff/zomba_srf.toml --early build/zomba_srf/3_place.def``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 70 s
        note: only taps were judged, by the rows and by the 119005 of 119005 cells that lie on one
  PASS  exceptions   3 of 3 items passed, 113 s
  PASS  constrained  19 of 19 items passed, 115 s
  PASS  sdc          21 of 21 items passed, 117 s
