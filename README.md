zomba-srf
=========

zomba-srf is the shader register file pair of a 130 nm graphics processor, built as one flat level (`zomba_srf`) on sky130hd with 15 `sky130_sram_2kbyte_1rw1r_32x512_8` RAMs at 104 MHz. The pixel half keeps the registers of up to 128 quads in four banks of three RAMs, issues one quad instruction every two cycles to the pixel ALU on the east edge, sends texture requests south and resumes quads in request order, and exports finished quads to the ROP on the west edge in arrival order. The vertex half keeps the registers of its vertex threads in flops and feeds the vertex ALU on the north edge with three operands every cycle. Programs and vertex constants are loaded over APB.

![routed layout of release 1.6 (route-35)](runs/layout.png)

**The block is not signed off.** Release 1.6 is commit 3329ccc: a new layout of release 1.5's RTL, limits, constraints and testbench, with a global route that keeps 0.30 of met1's tracks back for the detailed router in place of 0.45, so that it no longer leads nets round the pixel control region (Flow release, Stage settings). Its sign-off, `make signoff SIGNOFF_ARGS=--record` from an empty build folder on that commit (sign-off-16), ends SIGNOFF OPEN with 28 checks passed and only the outline goal open, and it recorded `runs/signoff.csv`. The project's own checks pass with the listed items below, every stage margin is met, and the flow's final timing agrees with sign-off's. Releases 1.5 (commit 8daecb0, sign-off-15), 1.4 (commit db71288, sign-off-14c), 1.3 (commit d044fca, sign-off-13), 1.2 (commit 1ff6c09, sign-off-10), 1.1 (commit fbd2192, sign-off-9) and 1.0 (commit 4999f5f, sign-off-8) stay buildable from their own commits. Open, with figure and cause (the same rows stand in `signoff/pending`):

- **Outline**, a target missed by four attempts: 10.706 mm2 (2926.63 x 3658.29 um) against under 7 mm2. No arrangement of the RAMs under 7 mm2 at 55% starting utilization has the routing tracks that the data flow needs (at 6.722 mm2 the global route needs 103.7% of met1 to met4; Specification, Track budget), so the block is laid out at the smallest 1.25:1 outline whose channels stay under 90% of their measured demand. The floorplan check's outline rule fails with it; its aspect ratio rule passes.
- **Global route overflow**: 628 gcell edges over capacity after the global route's repair, 548 of them over the quad table's read and decode logic where it faces the sequencer and the texture and operand paths. Detailed routing closes it with no violation.
- **Estimated against extracted slack** of the 1,000 worst endpoints: 97.8% within 0.288 ns, up to 0.630 ns apart (95.5% and 0.556 ns on release 1.4's layout, 93.4% and 0.685 ns on release 1.5's). The largest difference is at one texture request lane register, whose repeater hops the global route guides on met2 and the detailed router lays on met4 beside a parallel net; of the 22 misses, 15 are bank write data and address registers whose estimate is pessimistic, and 5 are output ports, whose reference register the constraints pick anew on the extracted wires (`runs/release_16.rst`). Every layer's R and C is within 7% of the RC table, a result of its own that passes.

Targets and results
-------------------

| target (specification) | release 1.6, commit 3329ccc | release 1.5, commit 8daecb0 | runs |
|---|---|---|---|
| core clock 104 MHz (9.615 ns) at ss_100C_1v60, 290 ps setup and 50 ps hold uncertainty, 5% OCV | setup met in both modes at every corner: +0.403 ns at ss at sign-off, the same in the flow's final timing; minimum pulse width met | +0.329 ns | sign-off-16, route-35; sign-off-15 |
| hold at ss and ff | met at ss and ff: +0.083 ns, the same in the flow's final timing | +0.088 ns | sign-off-16, route-35; sign-off-15 |
| clock-pin slew 150 ps at tt, port registers within 0.5 ns of the mean clock arrival | met at every corner in both modes: 132.0 ps at tt, port registers within 0.326 ns of the mean (5.002 ns) at ss | 128.3 ps, 0.306 ns | sign-off-16; sign-off-15 |
| slew 1.0 ns, about a tenth of the period, and 0.5 ns at the RAM inputs (Specification, Timing margins), capacitance and fanout within the library's limits | met: worst slew 0.962 ns at a slice register, every RAM input within 0.5 ns (0.365 ns at ss, 0.222 ns at tt), worst capacitance 20.3 of 27.56 fF at a RAM output | 0.914 ns; RAM inputs 0.362 ns at ss; 19.9 fF | sign-off-16, route-35; sign-off-15, route-34 |
| setup margin 12% after placement (+1.154 ns) | +1.350 ns, met | +1.350 ns, met | route-35; route-34 |
| setup margin 8% after the clock tree (+0.769 ns) | +0.956 ns, met | +0.956 ns, met | route-35; route-34 |
| setup margin 5% after global route (+0.481 ns), zero at sign-off | +0.705 ns after global route, met; +0.403 ns at sign-off | -0.216 ns, not met, listed; +0.329 ns | route-35, sign-off-16; route-34, sign-off-15 |
| the flow's final timing against sign-off's on the same layout: worst setup and hold within 0.03 ns, the 1,000 worst setup endpoints within 0.096 ns | worst setup and hold 0.0000 ns apart, all 1,000 worst setup endpoints within 0.0001 ns | the same | sign-off-16 (`make agreement`); sign-off-15 |
| outline about 1.25:1, 55% starting utilization, under 7 mm2 | 2926.63 x 3658.29 um, 10.706 mm2, 1.250:1, 20.8% starting utilization; missed by four attempts, set from measured wire demand | the same outline | sign-off-16; attempt-4, route-3, route-12 |
| about 85,000 cells, VERTEX_THREADS 1 to 5 | 78,457 synthesized cells at VERTEX_THREADS = 3 | 78,457 | sign-off-16; sign-off-15 |
| 250 x 250 um northeast keep-out | clear of cells and of met1 to met4 | clear | sign-off-16 (floorplan check) |
| full scan in 24 chains | 24 chains of 1,332 to 1,344 flops, the pclk flops behind a lockup latch; every chain of the hand-off netlist shifts in simulation with both pclk lags | the same | sign-off-16 (`make scan-sim`); sign-off-15 |
| no control output unknown after reset | known from the fourth clk edge in the RTL and the synthesized netlist | the same | sign-off-16 (`make four-state`) |
| pixel issue at least 95% of one quad instruction per two cycles | 99.09% | 99.09% | sign-off-16; sign-off-15 |
| vertex issue at least 95% of min(n,4)/4 | 96.64%, with eight constants updated all through the workload | 96.64% | sign-off-16; sign-off-15 |
| coverage at least 90% of lines and branches, mutants caught | 100% of lines (1,067) and branches (370); 30 of 30 and 20 of 20 mutants caught | the same | sign-off-16; sign-off-15 |
| DRC, LVS and antennas clean, routed with no router violation | clean; 0 router violations after detailed routing and after the ECO; the global route leaves 628 gcell edges over capacity, which detailed routing closes, listed | clean; 2,690 edges | sign-off-16; sign-off-15 |
| static IR drop 3% per rail, each RAM taken as 5 mW | 0.264% on VDD and 0.260% on VSS (estimates, typical RAM model) | 0.265% and 0.261% | sign-off-16; sign-off-15 |
| pre-route layer R and C within 10% of extraction | C 1.009, 1.026, 0.960 and 0.933 of the table on met1 to met4, R 1.000 to 1.007, against OpenROAD's extraction; met | within 6.8% | route-35 (`make correlation`); route-34 |
| estimated slack of the 1,000 worst endpoints within 3% of the period (0.288 ns) of extracted | 97.8% within, largest difference 0.630 ns; not met, listed | 93.4%, 0.685 ns | route-35; route-34 |

Figures come from the runs in the run table of `runs/`, which names the commit of each: route-35 is release 1.6's layout, built again byte for byte by its whole sign-off, sign-off-16. The RAM input slews at ss are read by OpenROAD's timer on route-35's hand-off parasitics (`runs/signoff_16.rst`), since sign-off names only the worst pin of each corner. Sign-off's power on the workload is 300.7 mW at tt for release 1.6, 301.2 mW for release 1.5, 301.4 mW for release 1.4, 303.4 mW for release 1.3 and 304.7 mW for release 1.2. Slacks that end at or start from a RAM pin are estimates, because the RAMs have a typical Liberty view only.

Every release, each buildable from its commit, with the figures of its whole sign-off run:

| release | commit | sign-off run | verdict | setup, hold at ss and ff | power on the workload | synthesized cells | wire length |
|---|---|---|---|---|---|---|---|
| 1.6 | 3329ccc | sign-off-16 | SIGNOFF OPEN, 28 passed, outline goal open | +0.403 ns, +0.083 ns | 300.7 mW | 78,457 | 11.08 m |
| 1.5 | 8daecb0 | sign-off-15 | SIGNOFF OPEN, 28 passed, outline goal open | +0.329 ns, +0.088 ns | 301.2 mW | 78,457 | 11.31 m |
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
| `make correlation` | the RC table against extraction per layer, and estimated against extracted slack of the 1,000 worst endpoints, each a result of its own |
| `make agreement` | after a sign-off run, the flow's final endpoint slacks against sign-off's on the same layout (worst setup at ss and hold at ff within 0.03 ns, the 1,000 worst setup endpoints within 1% of the period) |
| `make picture`, `make congestion-map` | the layout picture of the last DEF, and the global router's overflow by direction |
| `make channel-demand` | the wires across each channel and RAM row on the global routes, and the smallest outline at the aspect ratio that they ask for |
| `make scan-sim`, `make four-state`, `make margins` | the scan shift simulation of the hand-off netlist, the four-state check and the stage margins alone |
| `make model` | the two Murphi models (needs the `rumur` package), outside CI |
| `make signoff` | everything rebuilt from an empty build folder to the GDS, then the whole sign-off run and the project's own checks (flow limits, floorplan and scan, equivalence, scan shift, four-state, stage margins, correlation, hand-off views, agreement with sign-off); any failing fails it |

CI runs `bash .ci/run`, which calls `make check`.

An earlier release is built from its own commit: `git checkout 8daecb0` (release 1.5), `db71288` (1.4), `d044fca` (1.3), `1ff6c09` (1.2), `fbd2192` (1.1) or `4999f5f` (1.0), then `make signoff` with an empty build folder. Release 1.3's ECO (`eco/const_commit`, its make targets and its sign-off configuration) exists only on its commit, since its start database is release 1.2's layout.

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

RTL freeze: declared at commit 846f677 with VERTEX_THREADS = 3 and a 2926.63 x 3658.29 um die (10.706 mm2), with two later changes and their reasons in the run record of the freeze: the texture return registers (42dbc0f), and the clock gates of the vertex file grouped by eight bits (f7998c2, 3431e15), whose reason is route-8's stage margin report after global routing (-2.453 ns). The freeze stands again at commit fbd2192 with 77,899 synthesized cells, and release 1.2 (commit 1ff6c09) changes no RTL. Release 1.3 kept that RTL frozen and added the constant commit as a patch applied by an ECO on release 1.2's layout (78,030 synthesized cells). Release 1.4 folds that patch into the RTL and testbench unchanged (commit 5f2b740) and lays the block out whole. Release 1.5 changes the vertex input buffer alone (commit 10bd160), so that a buffered vertex keeps the program start of its first beat (78,457 synthesized cells), and release 1.6 changes no RTL.

Releases 1.0 to 1.6 are recorded in the Release notes (`doc/release.rst`). The open items are listed at the top of this file and in `signoff/pending`; the Design review gives every finding with its fix and run, and the ones not taken or still open.
