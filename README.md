zomba-srf
=========

zomba-srf is the shader register file pair of a 130 nm graphics processor, built as one flat level (`zomba_srf`) on sky130hd with 15 `sky130_sram_2kbyte_1rw1r_32x512_8` RAMs at 104 MHz. The pixel half keeps the registers of up to 128 quads in four banks of three RAMs, issues one quad instruction every two cycles to the pixel ALU on the east edge, sends texture requests south and resumes quads in request order, and exports finished quads to the ROP on the west edge in arrival order. The vertex half keeps the registers of its vertex threads in flops and feeds the vertex ALU on the north edge with three operands every cycle. Programs and vertex constants are loaded over APB.

![routed layout of release 1.3 (eco-5)](runs/layout.png)

**The block is not signed off.** Release 1.3 is commit d044fca: release 1.2's routed layout with the constant commit (Interface, Constant commit), added as an ECO whose patches and layout script are in `eco/const_commit` on that commit. Main carries the constant commit in its RTL and testbench, and the full layout of that source is not released yet. Its sign-off, `make signoff SIGNOFF_ARGS=--record` from an empty build folder on that commit (sign-off-13), rebuilds release 1.2's database from the frozen scripts, applies the ECO and signs off both: `zomba_srf` (release 1.2's layout) ends SIGNOFF OPEN with 28 checks passed and only the outline goal open, with sign-off-10's figures, and `zomba_srf_const_commit` (the ECO's layout) ends SIGNOFF OPEN with 29 checks passed, frozen and the ECO's own goals among them, and only the outline goal open. The project's own checks pass on both layouts, with the listed items below, and the ECO's abstract equals release 1.2's, the pins' antenna figures included. Sign-off-13 recorded both configurations' figures in `runs/signoff.csv`. The release's earlier runs, sign-off-11 and sign-off-12 on commits 25ee952 and 46b94a3, are recorded in `runs/eco_const_commit.rst`. Releases 1.2 (commit 1ff6c09, sign-off-10), 1.1 (commit fbd2192, sign-off-9) and 1.0 (commit 4999f5f, sign-off-8) stay buildable from their own commits. Open, with figure and cause (the same rows stand in `signoff/pending`):

- **Outline**, a target missed by four attempts: 10.706 mm2 (2926.63 x 3658.29 um) against under 7 mm2, for both layouts. No arrangement of the RAMs under 7 mm2 at 55% starting utilization has the routing tracks that the data flow needs (at 6.722 mm2 the global route needs 103.7% of met1 to met4; Specification, Track budget), so the block is laid out at the smallest 1.25:1 outline whose channels stay under 90% of their measured demand. Derived again from the global route without the north band's hot spot, that rule gives 10.580 mm2, and the pixel control region still overflows at 10.706 mm2, so the outline stays. The floorplan check's outline rule fails with it.
- **Global route overflow** of release 1.2's flow: 1,062 gcell edges over capacity after the global route's repair (105% at worst, 0.1% of the die), over the quad table's read and decode logic where it faces the sequencer and the texture and operand paths. Eight arrangements of the pixel control region moved the hot spot with that logic and none removed it (`runs/quad.rst`). Detailed routing closes the overflow with no violation.
- **Estimated against extracted slack** of the 1,000 worst endpoints in release 1.2's flow: 95.0% within 0.288 ns, up to 0.604 ns apart, every miss pessimistic: the estimate from the kit's extraction rules puts about 9% more capacitance than extracted on long single-layer nets, and the detailed router lays some nets on other layers than their guides (`runs/correlation.rst`). Every layer's R and C is within 3.8% of the RC table.

Targets and results
-------------------

| target (specification) | release 1.3, commit d044fca (ECO layout) | release 1.2, commit 1ff6c09 | runs |
|---|---|---|---|
| core clock 104 MHz (9.615 ns) at ss_100C_1v60, 290 ps setup and 50 ps hold uncertainty, 5% OCV | setup met in both modes at every corner: +0.123 ns at ss at sign-off (+0.365 ns in the flow), on release 1.2's worst path; minimum pulse width met | setup met in both modes at every corner: +0.138 ns at ss on the extracted layout (+0.449 ns in the flow, whose extraction puts less capacitance on the clock trunks; design review row aw); minimum pulse width met | sign-off-13, eco-5; sign-off-10 |
| hold at ss and ff | met at ss and ff: +0.046 ns (+0.071 ns in the flow) | met at ss and ff: +0.042 ns (+0.069 ns in the flow) | sign-off-13, eco-5; sign-off-10 |
| clock-pin slew 150 ps at tt, port registers within 0.5 ns of the mean clock arrival | met at every corner in both modes: clock-pin slew 136.4 ps at tt, port registers within 0.328 ns of the mean at ss; the ECO's flops hang on clkbuf_16 leaves through tap buffers | met at every corner in both modes: clock-pin slew 136.4 ps at tt, port registers within 0.315 ns of the mean at ss; the 30 RAM clock pins have buffer chains of their own, 136 buffers in all (155 in release 1.1) | sign-off-13, eco-5; sign-off-10 |
| slew 1.0 ns, about a tenth of the period (Specification, Timing margins; the library allows 1.5 ns), capacitance and fanout within the library's limits | met (electrical check of the ECO's layout) | met: worst slew 0.714 ns at ss, worst capacitance 19.1 of 27.6 fF at a RAM output, fanout met | sign-off-13, eco-5; sign-off-10 |
| setup margin 12% after placement (+1.154 ns) | release 1.2's layout; the ECO changes no earlier stage | +1.340 ns, met | sign-off-13, eco-5; route-20 |
| setup margin 8% after the clock tree (+0.769 ns) | release 1.2's layout | +0.981 ns, met | sign-off-13, eco-5; route-20 |
| setup margin 5% after global route (+0.481 ns), zero at sign-off | +0.365 ns on the flow's extraction of the ECO's final layout, +0.123 ns at sign-off | +0.486 ns after global route, met; +0.449 ns on the flow's extraction of the final layout, +0.138 ns at sign-off | sign-off-13, eco-5; route-20, sign-off-10 |
| outline about 1.25:1, 55% starting utilization, under 7 mm2 | as release 1.2: the ECO keeps the outline, pins and pin order (frozen check) | 2926.63 x 3658.29 um, 10.706 mm2, 1.250:1, 20.7% starting utilization; missed by four attempts (at 6.722 mm2 the global route needs 103.7% of the capacity), and the outline is set from measured wire demand | sign-off-13, eco-5; attempt-4, route-3, route-12 |
| about 85,000 cells, VERTEX_THREADS 1 to 5 | 78,030 synthesized cells with the constant commit; the ECO added 941 cells and removed 231, and moved none | 77,899 synthesized cells at VERTEX_THREADS = 3 | sign-off-13, eco-5; sign-off-10 |
| 250 x 250 um northeast keep-out | clear (floorplan check of the ECO's layout) | clear of cells and of met1 to met4 | sign-off-13, eco-5; route-20 (floorplan check) |
| full scan in 24 chains | 24 chains of 1,319 to 1,371 flops with the 110 new flops; every chain shifts in simulation | 24 chains of 1,319 to 1,339 flops, the pclk flops behind a lockup latch; every chain shifts in simulation | sign-off-13, eco-5; route-20 (`make scan-sim`) |
| no control output unknown after reset | known from the fourth clk edge in the patched RTL and its synthesized netlist | known from the fourth clk edge in the RTL and the synthesized netlist | sign-off-13, eco-5; `make four-state` |
| pixel issue at least 95% of one quad instruction per two cycles | 99.09% | 99.27% | sign-off-13, eco-5; sign-off-10 |
| vertex issue at least 95% of min(n,4)/4 | 96.64%, with eight constants updated all through the workload | 97.83% | sign-off-13, eco-5; sign-off-10 |
| coverage at least 90% of lines and branches, mutants caught | 100% of lines and 100% of branches; 100% of mutants and 100% in control logic caught | 100% of 1,045 lines and 362 branches; 30 of 30 mutants, 20 of 20 in control logic | sign-off-13, eco-5; sign-off-10 |
| DRC, LVS and antennas clean, routed with no router violation | 0 DRC violations, LVS and antennas clean, 0 router violations after the ECO | DRC, LVS and antennas clean; 0 router violations after detailed routing and after the ECO; the global route leaves 1,062 gcell edges over capacity, which detailed routing closes | sign-off-13, eco-5; sign-off-10 |
| static IR drop 3% per rail, each RAM taken as 5 mW | 0.268% (estimate, typical RAM model) | 0.263% on VDD and 0.261% on VSS (estimates, typical RAM model) | sign-off-13, eco-5; sign-off-10 |
| pre-route layer R and C within 10% of extraction | release 1.2's flow | C 1.036, 1.033, 0.962 and 0.979 of the table on met1 to met4, R 0.996 to 1.000; met | sign-off-13, eco-5; route-20 (`make correlation`) |
| estimated slack of the 1,000 worst endpoints within 3% of the period (0.288 ns) of extracted | release 1.2's flow | 95.0% within, largest difference 0.604 ns, every miss pessimistic; not met after three fixes in this release (clock trunk layers, estimates from the extraction rules, port budgets read on the wires) and two tried (`runs/correlation.rst`) | sign-off-13, eco-5; route-20 (`make correlation`) |
| the ECO's own targets: no cell moved, cells added at most 1,028, removed at most 272, nets routed again at most 4,752 | 0 moved, 941 added, 231 removed, 4,098 nets routed again | | sign-off-13 |
Figures come from the runs in the run table of `runs/`, which names the commit of each: eco-5 is release 1.3's layout and sign-off-13 its whole sign-off, route-20 is release 1.2's layout, which sign-off-13 rebuilt with sign-off-10's figures, and sign-off-10 is release 1.2's whole sign-off. Sign-off's power on the workload is 303.4 mW at tt for release 1.3, whose workload updates constants all the time, and 304.7 mW for release 1.2. Slacks that end at or start from a RAM pin are estimates, because the RAMs have a typical Liberty view only.

Every release, each buildable from its commit, with the figures of its whole sign-off run:

| release | commit | sign-off run | verdict | setup, hold at ss and ff | power on the workload | synthesized cells | wire length |
|---|---|---|---|---|---|---|---|
| 1.3 | d044fca | sign-off-13 | SIGNOFF OPEN, 29 passed, outline goal open (ECO layout) | +0.123 ns, +0.046 ns | 303.4 mW | 78,030 | 11.28 m |
| 1.2 | 1ff6c09 | sign-off-10 | SIGNOFF OPEN, 28 passed, outline goal open | +0.138 ns, +0.042 ns | 304.7 mW | 77,899 | 11.11 m |
| 1.1 | fbd2192 | sign-off-9 | SIGNOFF OPEN, 28 passed, outline goal open | +0.442 ns, +0.058 ns | 304.8 mW | 77,899 | 11.08 m |
| 1.0 | 4999f5f | sign-off-8 | SIGNOFF OPEN, 28 passed, electrical and outline goal open | +0.145 ns, +0.064 ns | 290.2 mW | 76,573 | 10.88 m |


Building
--------

The project needs the installed kit (`$PDK_ROOT/sky130A`), the sign-off command `signoff`, OpenROAD, KLayout and the four tools listed in the Tools document (tools/), which also says which tool runs each step. `build/` may be a link to a folder outside the checkout, and every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make check` | the test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to the GDS, the early sign-off on the placed DEF, the floorplan and scan check, the equivalence of the final netlist with the RTL, the scan shift simulation, the four-state check, the stage margins, the RC correlation and the hand-off views. A router violation or negative slack fails unless `signoff/pending` lists it, and each own check is also run on a case that it must fail on |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | one stage and those before it; a stage is redone only when the content of its inputs changes |
| `make views` | the hand-off views of the final layout (GDS, LEF, netlist, SDC per mode, and each corner's SPEF and Liberty model), checked against each other and listed in the Integration notes |
| `make correlation` | the RC table against extraction per layer, and estimated against extracted slack of the 1,000 worst endpoints |
| `make picture`, `make congestion-map` | the layout picture of the last DEF, and the global router's overflow by direction |
| `make channel-demand` | the wires across each channel and RAM row on the global routes, and the smallest outline at the aspect ratio that they ask for |
| `make scan-sim`, `make four-state`, `make margins` | the scan shift simulation, the four-state check and the stage margins alone |
| `make model` | the two Murphi models (needs the `rumur` package), outside CI |
| `make signoff` | everything rebuilt from an empty build folder to the GDS, then the whole sign-off run and the project's own checks (flow limits, floorplan and scan, equivalence, scan shift, four-state, stage margins, correlation, hand-off views); any failing fails it |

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

Done: specification, protocol models, reference model, full RTL, testbench, constraints by mode, synthesis, floorplan, placement, scan, a clock tree designed for the floorplan (Specification, Clock tree), global and detailed routing with no router violation, the post-route ECO on extracted parasitics, fill, GDS, the hand-off views and their check, the flow release, the correlation record, the scan shift simulation, the four-state check and the stage margin script. The block is flat, so no flat timing across levels is needed.

RTL freeze: declared at commit 846f677 with VERTEX_THREADS = 3 and a 2926.63 x 3658.29 um die (10.706 mm2), with two later changes and their reasons in the run record of the freeze: the texture return registers (42dbc0f), and the clock gates of the vertex file grouped by eight bits (f7998c2, 3431e15), whose reason is route-8's stage margin report after global routing (-2.453 ns). The freeze stands again at commit fbd2192 with 77,899 synthesized cells, and release 1.2 (commit 1ff6c09) changes no RTL. Release 1.3 keeps that RTL frozen and adds the constant commit as a patch in `eco/const_commit`, applied to a copy by make (78,030 synthesized cells).

Releases 1.0, 1.1 and 1.2 are recorded in the Release notes (`doc/release.rst`). The open items are listed at the top of this file and in `signoff/pending`; the Design review gives every finding with its fix and run, and the ones not taken (rows ap, at and aw).
