zomba-srf
=========

zomba-srf is the shader register file pair of a 130 nm graphics processor, built as one flat level (`zomba_srf`) on sky130hd with 15 `sky130_sram_2kbyte_1rw1r_32x512_8` RAMs at 104 MHz. The pixel half keeps the registers of up to 128 quads in four banks of three RAMs, issues one quad instruction every two cycles to the pixel ALU on the east edge, sends texture requests south and resumes quads in request order, and exports finished quads to the ROP on the west edge in arrival order. The vertex half keeps the registers of its vertex threads in flops and feeds the vertex ALU on the north edge with three operands every cycle. Programs and vertex constants are loaded over APB.

![routed layout of release 1.4 (route-32)](runs/layout.png)

**The block is not signed off.** Release 1.4 is commit db71288: the first full layout of the RTL with the constant commit folded in (Interface, Constant commit), built by a flow whose extraction is OpenROAD's, as sign-off's is, and whose final timing is OpenROAD's timer's. Its sign-off, `make signoff SIGNOFF_ARGS=--record` from an empty build folder on that commit (sign-off-14c), ends SIGNOFF OPEN with 28 checks passed and only the outline goal open, and it recorded `runs/signoff.csv`. The project's own checks pass, with the listed items below; every stage margin is met, and the flow's final timing agrees with sign-off's. Releases 1.3 (commit d044fca, sign-off-13), 1.2 (commit 1ff6c09, sign-off-10), 1.1 (commit fbd2192, sign-off-9) and 1.0 (commit 4999f5f, sign-off-8) stay buildable from their own commits. Open, with figure and cause (the same rows stand in `signoff/pending`):

- **Outline**, a target missed by four attempts: 10.706 mm2 (2926.63 x 3658.29 um) against under 7 mm2. No arrangement of the RAMs under 7 mm2 at 55% starting utilization has the routing tracks that the data flow needs (at 6.722 mm2 the global route needs 103.7% of met1 to met4; Specification, Track budget), so the block is laid out at the smallest 1.25:1 outline whose channels stay under 90% of their measured demand. The floorplan check's outline rule fails with it.
- **Global route overflow**: 1,870 gcell edges over capacity after the global route's repair, over the quad table's read and decode logic where it faces the sequencer and the texture and operand paths, and a smaller spot in the north band. Detailed routing closes it with no violation.
- **Estimated against extracted slack** of the 1,000 worst endpoints: 95.5% within 0.288 ns, up to 0.556 ns apart (98.3% on route-29, 91.5% before the table was derived again). The estimator prices short, many-pin met1 and met2 nets up to 22% above the extraction, and the detailed router lays some nets on other layers than their guides (`runs/correlation.rst`); 19 of the 45 misses are output ports, whose reference register the constraints pick anew on the extracted wires (`runs/release_14.rst`). Every layer's R and C is within 3.8% of the RC table.

Targets and results
-------------------

| target (specification) | release 1.4, commit db71288 | release 1.2, commit 1ff6c09 (release 1.3 added the constant commit by an ECO on it) | runs |
|---|---|---|---|
| core clock 104 MHz (9.615 ns) at ss_100C_1v60, 290 ps setup and 50 ps hold uncertainty, 5% OCV | setup met in both modes at every corner: +0.428 ns at ss at sign-off, the same in the flow's final timing; minimum pulse width met | setup met: +0.138 ns at ss at sign-off (+0.449 ns in the flow, whose extraction then differed from sign-off's) | sign-off-14c, route-32; sign-off-10 |
| hold at ss and ff | met at ss and ff: +0.087 ns, the same in the flow's final timing | met: +0.042 ns (+0.069 ns in the flow) | sign-off-14c, route-32; sign-off-10 |
| clock-pin slew 150 ps at tt, port registers within 0.5 ns of the mean clock arrival | met at every corner in both modes: 131.9 ps at tt, port registers within 0.353 ns of the mean (4.884 ns) at ss | met: 136.4 ps, 0.315 ns | sign-off-14c; sign-off-10 |
| slew 1.0 ns, about a tenth of the period (Specification, Timing margins), capacitance and fanout within the library's limits | met: worst slew 0.746 ns at a RAM address pin, worst capacitance 19.6 of 27.56 fF at a RAM output | met: 0.714 ns, 19.1 fF | sign-off-14c; sign-off-10 |
| setup margin 12% after placement (+1.154 ns) | +1.329 ns, met | +1.340 ns, met | route-32; route-20 |
| setup margin 8% after the clock tree (+0.769 ns) | +0.978 ns, met | +0.981 ns, met | route-32; route-20 |
| setup margin 5% after global route (+0.481 ns), zero at sign-off | +0.632 ns after global route, met; +0.428 ns at sign-off | +0.486 ns, met; +0.138 ns at sign-off | route-32, sign-off-14c; route-20, sign-off-10 |
| the flow's final timing against sign-off's on the same layout: worst setup and hold within 0.03 ns, the 1,000 worst setup endpoints within 0.096 ns | worst setup and hold 0.000 ns apart, all 1,000 worst setup endpoints within 0.0001 ns | worst setup 0.311 ns apart (extract-1) | sign-off-14c (`make agreement`); extract-1 |
| outline about 1.25:1, 55% starting utilization, under 7 mm2 | 2926.63 x 3658.29 um, 10.706 mm2, 1.250:1, 20.8% starting utilization; missed by four attempts, set from measured wire demand | the same outline | sign-off-14c; attempt-4, route-3, route-12 |
| about 85,000 cells, VERTEX_THREADS 1 to 5 | 78,416 synthesized cells at VERTEX_THREADS = 3, with the constant commit | 77,899 | sign-off-14c; sign-off-10 |
| 250 x 250 um northeast keep-out | clear of cells and of met1 to met4 | clear | sign-off-14c (floorplan check) |
| full scan in 24 chains | 24 chains of 1,337 to 1,343 flops, the pclk flops behind a lockup latch; every chain shifts in simulation with both pclk lags | 24 chains of 1,319 to 1,339 flops | sign-off-14c (`make scan-sim`); route-20 |
| no control output unknown after reset | known from the fourth clk edge in the RTL and the synthesized netlist | the same | sign-off-14c (`make four-state`) |
| pixel issue at least 95% of one quad instruction per two cycles | 99.09% | 99.27% | sign-off-14c; sign-off-10 |
| vertex issue at least 95% of min(n,4)/4 | 96.64%, with eight constants updated all through the workload | 97.83% | sign-off-14c; sign-off-10 |
| coverage at least 90% of lines and branches, mutants caught | 100% of lines and branches; every mutant caught, one of them in the commit logic | 100%; 30 of 30 and 20 of 20 | sign-off-14c, bench-14; sign-off-10 |
| DRC, LVS and antennas clean, routed with no router violation | clean; 0 router violations after detailed routing and after the ECO; the global route leaves 1,870 gcell edges over capacity, which detailed routing closes, listed | clean; 1,062 edges | sign-off-14c; sign-off-10 |
| static IR drop 3% per rail, each RAM taken as 5 mW | 0.267% on VDD and 0.264% on VSS (estimates, typical RAM model) | 0.263% and 0.261% | sign-off-14c; sign-off-10 |
| pre-route layer R and C within 10% of extraction | C 1.017, 1.038, 0.996 and 0.983 of the table on met1 to met4, R 1.002 to 1.009, against OpenROAD's extraction; met | within 3.8%, against the place-and-route tool's own extraction | route-32 (`make correlation`); route-20 |
| estimated slack of the 1,000 worst endpoints within 3% of the period (0.288 ns) of extracted | 95.5% within, largest difference 0.556 ns; not met after three attempts in this release, listed | 95.0%, 0.604 ns | route-32; route-20 |

Figures come from the runs in the run table of `runs/`, which names the commit of each: route-32 is release 1.4's layout, built again byte for byte by its whole sign-off, sign-off-14c; bench-14 is `signoff run --only lock,design,bench,coverage,mutants` on commit 5f2b740. Sign-off's power on the workload is 301.4 mW at tt for release 1.4, 303.4 mW for release 1.3 and 304.7 mW for release 1.2. Slacks that end at or start from a RAM pin are estimates, because the RAMs have a typical Liberty view only.

Every release, each buildable from its commit, with the figures of its whole sign-off run:

| release | commit | sign-off run | verdict | setup, hold at ss and ff | power on the workload | synthesized cells | wire length |
|---|---|---|---|---|---|---|---|
| 1.4 | db71288 | sign-off-14c | SIGNOFF OPEN, 28 passed, outline goal open | +0.428 ns, +0.087 ns | 301.4 mW | 78,416 | 11.44 m |
| 1.3 | d044fca | sign-off-13 | SIGNOFF OPEN, 29 passed, outline goal open (ECO layout) | +0.123 ns, +0.046 ns | 303.4 mW | 78,030 | 11.28 m |
| 1.2 | 1ff6c09 | sign-off-10 | SIGNOFF OPEN, 28 passed, outline goal open | +0.138 ns, +0.042 ns | 304.7 mW | 77,899 | 11.11 m |
| 1.1 | fbd2192 | sign-off-9 | SIGNOFF OPEN, 28 passed, outline goal open | +0.442 ns, +0.058 ns | 304.8 mW | 77,899 | 11.08 m |
| 1.0 | 4999f5f | sign-off-8 | SIGNOFF OPEN, 28 passed, electrical and outline goal open | +0.145 ns, +0.064 ns | 290.2 mW | 76,573 | 10.88 m |


Building
--------

The project needs the installed kit (`$PDK_ROOT/sky130A`), the sign-off command `signoff`, OpenROAD, KLayout and the four tools listed in the Tools document (tools/), which also says which tool runs each step. `build/` may be a link to a folder outside the checkout, and every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make check` | the test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to the GDS, the early sign-off on the placed DEF, the floorplan and scan check, the equivalence of the final netlist with the RTL, the scan shift simulation, the four-state check, the stage margins, the RC correlation, the hand-off views, the agreement check's and final timing's own bad cases and the GDS hole fill's self-test. A router violation or negative slack fails unless `signoff/pending` lists it, and each own check is also run on a case that it must fail on |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | one stage and those before it; a stage is redone only when the content of its inputs changes. `make final` ends with the GDS and the final timing by OpenROAD's timer, one corner a process, which gives the flow's final slack |
| `make views` | the hand-off views of the final layout (GDS, LEF, netlist, SDC per mode, and each corner's SPEF and Liberty model), checked against each other and listed in the Integration notes |
| `make correlation` | the RC table against extraction per layer, and estimated against extracted slack of the 1,000 worst endpoints |
| `make agreement` | after a sign-off run, the flow's final endpoint slacks against sign-off's on the same layout (worst setup at ss and hold at ff within 0.03 ns, the 1,000 worst setup endpoints within 1% of the period) |
| `make picture`, `make congestion-map` | the layout picture of the last DEF, and the global router's overflow by direction |
| `make channel-demand` | the wires across each channel and RAM row on the global routes, and the smallest outline at the aspect ratio that they ask for |
| `make scan-sim`, `make four-state`, `make margins` | the scan shift simulation, the four-state check and the stage margins alone |
| `make model` | the two Murphi models (needs the `rumur` package), outside CI |
| `make signoff` | everything rebuilt from an empty build folder to the GDS, then the whole sign-off run and the project's own checks (flow limits, floorplan and scan, equivalence, scan shift, four-state, stage margins, correlation, hand-off views, agreement with sign-off); any failing fails it |

CI runs `bash .ci/run`, which calls `make check`.

An earlier release is built from its own commit: `git checkout d044fca` (release 1.3), `1ff6c09` (1.2), `fbd2192` (1.1) or `4999f5f` (1.0), then `make signoff` with an empty build folder. Release 1.3's ECO (`eco/const_commit`, its make targets and its sign-off configuration) exists only on its commit, since its start database is release 1.2's layout.

Documents
---------

- Specification (`doc/specification.rst`): the plan, with floorplan, clock tree, pipelines and the derivation of sizes and margins
- Interface (`doc/interface.rst`): ports, registers, instruction formats and the outcome wherever requests meet
- Integration notes (`doc/integration.rst`): the hand-off views and what the chip must provide
- Flow release (`doc/flow_release.rst`): the technology set-up, cell lists, stage settings, margins and correlation that later blocks start from
- Release notes (`doc/release.rst`)
- Design review (`doc/design_review.rst`): the review of the plan and the run or test that covers each finding
- Testbench (`tb/README.rst`) and protocol models (`model/README.rst`)
- `runs/`: the table of runs and a record of each run that decided something

Status
------

Done: specification, protocol models, reference model, full RTL, testbench, constraints by mode, synthesis, floorplan, placement, scan, a clock tree designed for the floorplan (Specification, Clock tree), global and detailed routing with no router violation, the post-route ECO on parasitics extracted as sign-off extracts them, fill, GDS, the hand-off views and their check, the flow release, the correlation record, the scan shift simulation, the four-state check and the stage margin script. The block is flat, so no flat timing across levels is needed.

RTL freeze: declared at commit 846f677 with VERTEX_THREADS = 3 and a 2926.63 x 3658.29 um die (10.706 mm2), with two later changes and their reasons in the run record of the freeze: the texture return registers (42dbc0f), and the clock gates of the vertex file grouped by eight bits (f7998c2, 3431e15), whose reason is route-8's stage margin report after global routing (-2.453 ns). The freeze stands again at commit fbd2192 with 77,899 synthesized cells, and release 1.2 (commit 1ff6c09) changes no RTL. Release 1.3 kept that RTL frozen and added the constant commit as a patch applied by an ECO on release 1.2's layout (78,030 synthesized cells). Release 1.4 folds that patch into the RTL and testbench unchanged (commit 5f2b740) and lays the block out whole.

Releases 1.0 to 1.4 are recorded in the Release notes (`doc/release.rst`). The open items are listed at the top of this file and in `signoff/pending`; the Design review gives every finding with its fix and run, and the ones not taken or still open.
