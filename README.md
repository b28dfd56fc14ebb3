zomba-srf
=========

zomba-srf is the shader register file pair of a 130 nm graphics processor, built as one flat level (`zomba_srf`) on sky130hd with 15 `sky130_sram_2kbyte_1rw1r_32x512_8` RAMs at 104 MHz. The pixel half keeps the registers of up to 128 quads in four banks of three RAMs, issues one quad instruction every two cycles to the pixel ALU on the east edge, sends texture requests south and resumes quads in request order, and exports finished quads to the ROP on the west edge in arrival order. The vertex half keeps the registers of its vertex threads in flops and feeds the vertex ALU on the north edge with three operands every cycle. Programs and vertex constants are loaded over APB.

![routed layout](runs/layout.png)

The design is **not signed off** and not routed clean. The flow takes it from synthesis through detailed routing, a post-route ECO, fill and GDS, and writes the hand-off views, but the global route needs 115% of the met1 to met4 capacity and the router leaves about 578,000 violations. The whole sign-off run on the routed layout (sign-off-4, `runs/signoff_4.rst`, SIGNOFF OPEN with 22 checks passed) passes the checks of the RTL, testbench, netlist, placement, grid, power and IR drop, and leaves routing, DRC, LVS, antennas, slack, clocks and electrical open. Every open item is listed in `signoff/pending` and under "Status".

Targets and results
-------------------

| target (specification) | measured | run |
|---|---|---|
| core clock 104 MHz (9.615 ns) at ss_100C_1v60, 290 ps setup and 50 ps hold uncertainty, 5% OCV | -0.433 ns at ss in sign-off-4 (57 endpoints), -0.458 ns in the flow; not met | route-2, sign-off-4 |
| setup margin 12% after placement (+1.15 ns) | +0.432 ns, not met | route-2 |
| setup margin 8% after the clock tree (+0.77 ns) | +0.255 ns, not met | route-2 |
| setup margin 5% after global route (+0.48 ns), zero at sign-off | -1.833 ns on overflowing global routes, -0.458 ns on the extracted final layout; not met | route-2 |
| hold | -0.073 ns at ff on 146 scan paths and -0.047 ns at ss on one input in sign-off-4 (the flow's own extraction: +0.015 ns); not met | route-2, sign-off-4 |
| outline about 1.25:1, 55% starting utilization, under 7 mm2 | 2321.16 x 2902.24 um, 6.737 mm2, 1.250:1, 54.9% | route-2 (floorplan check) |
| about 85,000 cells, VERTEX_THREADS 1 to 5 | 76,525 synthesized cells at VERTEX_THREADS = 3 (87,791 at 4 needed 7.04 mm2) | synth-1, sign-off-4 |
| 250 x 250 um northeast keep-out | clear of cells and met1 to met4 | route-2 (floorplan check) |
| full scan in 24 chains | 24 chains of 1,348 to 1,353 flops, pclk flops behind a lockup latch; every chain shifts in simulation | route-2 (`make scan-sim`) |
| no control output unknown after reset | known from the fourth clk edge in the RTL and the synthesized netlist | `make four-state` |
| pixel issue at least 95% of one quad instruction per two cycles | 99.16% | sign-off-4 |
| vertex issue at least 95% of min(n,4)/4 | 97.83% | sign-off-4 |
| coverage at least 90% of lines and branches | 100% of 1,162 lines and 357 branches | sign-off-4 |
| routed with no overflow and no router DRC violation | 114.8% of capacity in demand; 577,813 router violations after the ECO; missed by three attempts, and no floorplan inside the outline and layer targets has the tracks (design review rows j to l) | route-2, w1 to w33 |
| static IR drop 3% per rail, each RAM taken as 5 mW | 0.295% on VDD, 0.292% on VSS at 302.5 mW | sign-off-4 |
| pre-route layer R and C within 10% of extraction | R within 3%; C of met1 1.144 of the table (met2 1.072, met3 0.983, met4 0.975); not met, on a shorted route | route-2 (`make correlation`) |
| estimated slack of the 1,000 worst endpoints within 3% of the period (0.288 ns) of extracted | 60.7% within, largest difference 2.020 ns; not met | route-2 (`make correlation`) |

Figures come from the runs in `runs/index.rst`, which names the commit of each. Slacks that end at or start from a RAM pin are estimates, because the RAMs have a typical Liberty view only, and every figure of the routed layout rests on a route with shorts.

Building
--------

The project needs the installed kit (`$PDK_ROOT/sky130A`), the sign-off command `signoff`, OpenROAD, KLayout and the four tools listed in `tools/README.rst`, which also says which tool runs each step. `build/` may be a link to a folder outside the checkout, and every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make check` | the test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to the GDS, the early sign-off on the placed DEF, the floorplan and scan check, the equivalence of the final netlist with the RTL, the scan shift simulation, the four-state check, the stage margins, the RC correlation and the hand-off views; a router violation or negative slack fails unless `signoff/pending` lists it, and each own check is also run on a case that it must fail on |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | one stage and those before it; a stage is redone only when the content of its inputs changes |
| `make views` | the hand-off views of the final layout (LEF, netlist, SDC, and each corner's SPEF and Liberty model), listed in `doc/integration.rst` |
| `make correlation` | the RC table against extraction per layer, and estimated against extracted slack of the 1,000 worst endpoints |
| `make picture`, `make congestion-map` | the layout picture of the last DEF, and the global router's overflow by direction |
| `make scan-sim`, `make four-state`, `make margins` | the scan shift simulation, the four-state check and the stage margins alone |
| `make model` | the two Murphi models (needs the `rumur` package), outside CI |
| `make signoff` | every level rebuilt from a clean checkout to the GDS, then the whole sign-off run and the project's own checks (flow limits, floorplan and scan, equivalence, scan shift, four-state, stage margins, correlation, hand-off views); either failing fails it |

CI runs `bash .ci/run`, which calls `make check`.

Documents
---------

- `doc/specification.rst`: the specification, with floorplan, clocking, pipelines and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers, instruction formats and the outcome wherever requests meet
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review of the plan and the run or test that covers each finding
- `tb/README.rst`: the testbench runs; `model/README.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something

Status
------

Done: specification, protocol models, reference model, full RTL, testbench, constraints by mode, synthesis, floorplan, placement, scan, clock trees, global and detailed routing, the post-route ECO, fill, GDS, the hand-off views, the correlation record, the scan shift simulation, the four-state check and the stage margin script. The block is flat, so no flat timing across levels is needed.

RTL freeze: declared at commit 6364016 with VERTEX_THREADS = 3, 76,525 synthesized cells and a 2321.16 x 2902.24 um die (6.737 mm2, 54.9% starting utilization), recorded in `runs/rtl_freeze.rst`. A later RTL change needs a reason from a report, a review or a failing test; the bank slices, the sliced write-back queue and a quad table and sequencer with a region of their own close to square (design review rows d to g, m and n) are the ones expected once a target is changed for routing (`runs/routing_review.rst`).

Open, and listed in `signoff/pending`:

- Routing, a target missed by three attempts. The global route needs 114.8% of the met1 to met4 capacity and the router leaves 577,813 violations after the ECO, so DRC, LVS and antennas fail on its shorts. The RAMs block met1 to met4 over 63% of the die, and a review of the floorplan counted the tracks that the data flow needs: the band and channels need about 1,136 um of height where the outline leaves 809 um, and the strips and gaps beside a RAM row are 87% full with the texture and control wires alone (`doc/design_review.rst`, rows j to l). The middle-channel floorplan, the bank slices of the pixel datapaths and the what-ifs up to 8.15 mm2, or 7.75 mm2 with met5 signals, all overflow (`runs/routing_review.rst`). Closing it needs a change of the area limit, the starting utilization or the signal layers, and with it a new floorplan of the array that gives the quad table and sequencer a region close to square, beside the bank slices and a sliced write-back queue (rows d to g, m and n). Area alone, the slices, decoded slot selects and quad headers moved out of the middle channel all leave the quad table over capacity when it is laid along a channel. Until then the hand-off views come from the database of route-2.
- Slack, clock-pin slew and electrical limits on the extracted layout, whose detoured and shorted nets set most of the misses (`runs/signoff_4.rst`).
- Stage setup margins after placement, clock tree and global route, and the RC correlation, which is measured on the shorted route and has not changed the RC table.

The ECO stage (`flow/eco.tcl`) repairs slew, setup by sizing and hold on the extracted routed database and routes the changed nets again, but cannot close a route that already holds the shorts.
