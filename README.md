zomba-srf
=========

zomba-srf is the shader register file pair of a 130 nm graphics processor, built as one flat level (`zomba_srf`) on sky130hd with 15 `sky130_sram_2kbyte_1rw1r_32x512_8` RAMs at 104 MHz. The pixel half keeps the registers of up to 128 quads in four banks of three RAMs, issues one quad instruction every two cycles to the pixel ALU on the east edge, sends texture requests south and resumes quads in request order, and exports finished quads to the ROP on the west edge in arrival order. The vertex half keeps the registers of its vertex threads in flops and feeds the vertex ALU on the north edge with three operands every cycle. Programs and vertex constants are loaded over APB.

![routed layout](runs/layout.png)

The design is **not signed off**. The flow takes it from synthesis through a detailed route with no router violation, a post-route ECO, fill and GDS, and writes the hand-off views, but the block is laid out at 10.706 mm2, over the 7 mm2 target, and clock slew, minimum pulse width, electrical limits and antennas are not met on the extracted layout. The last whole sign-off run (sign-off-6, `runs/signoff_6.rst`, on the layout of route-4 built at commit 1a4601c) meets setup and hold in both modes and passes the checks of the RTL, testbench, netlist, placement, routing, grid, power, IR drop, parasitics, DRC and LVS, and leaves clocks, electrical, pulse width, antennas and the outline open. Every open item is listed in `signoff/pending` and under "Status".

Targets and results
-------------------

| target (specification) | measured | run |
|---|---|---|
| core clock 104 MHz (9.615 ns) at ss_100C_1v60, 290 ps setup and 50 ps hold uncertainty, 5% OCV | setup met in both modes in sign-off-6 (+0.248 ns at ss; +0.018 ns in the flow); minimum pulse width -2.175 ns at ss on 4 registers whose leaf clock net has about 4 ns of slew; not met | route-4, sign-off-6 |
| setup margin 12% after placement (+1.15 ns) | -1.310 ns, not met | route-4 |
| setup margin 8% after the clock tree (+0.77 ns) | +0.442 ns, not met | route-4 |
| setup margin 5% after global route (+0.48 ns), zero at sign-off | -0.968 ns after global route, not met; +0.018 ns on the extracted final layout and met at sign-off | route-4, sign-off-6 |
| hold | met in sign-off-6 at ss and ff; +0.013 ns in the flow | route-4, sign-off-6 |
| outline about 1.25:1, 55% starting utilization, under 7 mm2 | 2926.63 x 3658.29 um, 10.706 mm2, 1.250:1, 20.4%; missed by four attempts (at 6.722 mm2 the global route needs 103.7% of the capacity), and the outline is set from measured wire demand | attempt-4, route-3 |
| about 85,000 cells, VERTEX_THREADS 1 to 5 | 76,752 synthesized cells at VERTEX_THREADS = 3 | route-4 |
| 250 x 250 um northeast keep-out | clear of cells and met1 to met4 | route-3 (floorplan check) |
| full scan in 24 chains | 24 chains, pclk flops behind a lockup latch; every chain shifts in simulation | route-4 (`make scan-sim`) |
| no control output unknown after reset | known from the fourth clk edge in the RTL and the synthesized netlist | `make four-state` |
| pixel issue at least 95% of one quad instruction per two cycles | 99.27% | sign-off-6 |
| vertex issue at least 95% of min(n,4)/4 | 97.83% | sign-off-6 |
| coverage at least 90% of lines and branches, mutants caught | 100% of 1,045 lines and 362 branches; 30 of 30 mutants, 20 of 20 in control logic | bench-5, sign-off-6 |
| routed with no router DRC violation | 0 router violations after detailed routing and after the ECO; the global route leaves 13,884 tracks over on 3.3% of the die, which detailed routing closes | route-4 |
| static IR drop 3% per rail, each RAM taken as 5 mW | 0.28% on VDD and on VSS (estimates, typical RAM model) | sign-off-5, sign-off-6 |
| pre-route layer R and C within 10% of extraction | R within 0.5%; C of met3 0.633 and met4 0.710 of the table (met1 0.901, met2 1.022); not met | route-4 (`make correlation`) |
| estimated slack of the 1,000 worst endpoints within 3% of the period (0.288 ns) of extracted | 76.5% within, largest difference 1.918 ns; not met | route-4 (`make correlation`) |

Figures come from the runs in `runs/index.rst`, which names the commit of each. Slacks that end at or start from a RAM pin are estimates, because the RAMs have a typical Liberty view only.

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
| `make channel-demand` | the wires across each channel and RAM row on the global routes, and the smallest outline at the aspect ratio that they ask for (`scripts/outline_from_demand.py`) |
| `make scan-sim`, `make four-state`, `make margins` | the scan shift simulation, the four-state check and the stage margins alone |
| `make model` | the two Murphi models (needs the `rumur` package), outside CI |
| `make signoff` | every level rebuilt from a clean checkout to the GDS, then the whole sign-off run and the project's own checks (flow limits, floorplan and scan, equivalence, scan shift, four-state, stage margins, correlation, hand-off views); either failing fails it |

CI runs `bash .ci/run`, which calls `make check`.

Documents
---------

- `doc/specification.rst`: the specification, with floorplan, clocking, pipelines and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers, instruction formats and the outcome wherever requests meet
- `doc/integration.rst`: notes for the chip team
- `doc/flow_release.rst`: the technology set-up, cell lists, stage settings, margins and correlation that later blocks start from
- `doc/design_review.rst`: the review of the plan and the run or test that covers each finding
- `tb/README.rst`: the testbench runs; `model/README.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something

Status
------

Done: specification, protocol models, reference model, full RTL, testbench, constraints by mode, synthesis, floorplan, placement, scan, clock trees, global and detailed routing with no router violation, the post-route ECO, fill, GDS, the hand-off views, the correlation record, the scan shift simulation, the four-state check and the stage margin script. The block is flat, so no flat timing across levels is needed.

RTL freeze: declared again at commit 846f677 with VERTEX_THREADS = 3, 76,770 synthesized cells and a 2926.63 x 3658.29 um die (10.706 mm2), recorded in `runs/rtl_freeze.rst` with the one later change and its reason. The fourth routing attempt changed the pixel half (bank slices, a sliced write-back queue, quad headers in an arrival-order queue, a quad table of 16 slot groups with slot numbers between units, texture data in two beats) and the arrangement of the RAMs, and was reviewed again (`doc/design_review.rst`, rows s to aa; `runs/route_3.rst`).

Open, and listed in `signoff/pending`:

- The outline, a target missed by four attempts: no arrangement of the RAMs under 7 mm2 at 55% starting utilization has the routing tracks that the data flow needs (Specification, Track budget), so the block is laid out at the smallest 1.25:1 outline whose channels stay under 90% of their measured demand. The floorplan check's outline rule fails with it.
- Minimum pulse width, clock-pin slew, port-register clock spread and electrical limits on the extracted layout. The stock clock tree joins each RAM clock pin to the nearest register leaf, up to 1.1 mm away, which gives 4.3 ns of slew and 3.1 ns of skew at ss, and the pixel control's combinational commands to the banks lose to that skew (design review rows s to u). Setup is met after the ECO, but a clock tree designed for the new floorplan is the next work.
- Stage setup margins after placement, clock tree and global route, and the RC correlation, whose table overestimates met3 and met4 capacitance by a third on the clean route and has not been derived again.
- Antennas: 41 nets on met4 over the ratio in sign-off-6, which the router's own check passes even with a 30% margin on the detailed wires.

The ECO stage (`flow/eco.tcl`) repairs slew, setup by sizing and hold on the extracted routed database and routes the changed nets again with no violation, but cannot close the setup misses that the clock tree sets.
