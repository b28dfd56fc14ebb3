zomba-srf
=========

zomba-srf is the shader register file pair of a 130 nm graphics processor, built as one flat level (`zomba_srf`) on sky130hd with 15 `sky130_sram_2kbyte_1rw1r_32x512_8` RAMs at 104 MHz. The pixel half keeps the registers of up to 128 quads in four banks of three RAMs, issues one quad instruction every two cycles to the pixel ALU on the east edge, sends texture requests south and resumes quads in request order, and exports finished quads to the ROP on the west edge in arrival order. The vertex half keeps the registers of its vertex threads in flops and feeds the vertex ALU on the north edge with three operands every cycle. Programs and vertex constants are loaded over APB.

![placed layout](runs/layout.png)

The design is **not signed off**. It is placed on its designed floorplan, and the open items are listed under "Status" and in `signoff/pending`.

Targets and results
-------------------

| target (specification) | measured | run |
|---|---|---|
| core clock 104 MHz (9.615 ns) at ss_100C_1v60, 290 ps setup and 50 ps hold uncertainty, 5% OCV | +0.153 ns after placement (ideal clocks), +0.216 ns after the clock tree, -1.136 ns on overflowing global routes | flow-2 |
| setup margin 12% after placement (+1.15 ns) | +0.153 ns, not met | flow-2 |
| setup margin 8% after the clock tree (+0.77 ns) | +0.216 ns, not met | flow-2 |
| setup margin 5% after global route (+0.48 ns), zero at sign-off | -1.136 ns, not met; no routed layout | flow-2 |
| hold | met after the clock tree at ss and ff | grt-1, flow-2 |
| outline about 1.25:1, 55% starting utilization, under 7 mm2 | 2328.52 x 2913.12 um, 6.783 mm2, 1.251:1, 54.8% | place-2 |
| about 85,000 cells, VERTEX_THREADS 1 to 5 | 78,524 cells at VERTEX_THREADS = 3 (87,791 at 4 needed 7.04 mm2) | synth-1, synth-2 |
| 250 x 250 um northeast keep-out | clear of cells and met1 to met4 | place-2 (floorplan check) |
| full scan in 24 chains | 24 chains of 1,345 to 1,353 flops, pclk flops behind a lockup latch | place-2 |
| pixel issue at least 95% of one quad instruction per two cycles | 99.16% | bench-3 |
| vertex issue at least 95% of min(n,4)/4 | 97.83% | bench-3 |
| testbench catches 26 of 30 mutants and 14 of 20 in control logic | 30 of 30 and 20 of 20 | bench-4 |
| routed with no overflow and no router DRC violation | global route demand is 130% of met1 to met4 capacity, over capacity on 79% of the die | grt-1, flow-2 |
| static IR drop 3% per rail | not measured (the grid's own estimate on the placement: 0.47%) | none |
| pre-route R and C within 10%, slack within 3% of the period | not measured | none |

Figures come from the runs in `runs/index.rst`; the commit of each is named in `runs/index.rst`. Slacks that end at or start from a RAM pin are estimates, because the RAMs have a typical Liberty view only.

Building
--------

The project needs the installed kit (`$PDK_ROOT/sky130A`), the sign-off command `signoff`, OpenROAD, KLayout and the four tools listed in `tools/README.rst`, which also says which tool runs each step. `build/` may be a link to a folder outside the checkout, and every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make check` | the test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis, the layout flow as far as its scripts go, the early sign-off on the placed DEF, the floorplan and scan check (and its failing case), and the equivalence of the last netlist with the RTL |
| `make synth`, `make floorplan`, `make place`, ... | one stage and those before it; a stage is redone only when the content of its inputs changes |
| `make picture` | the layout picture of the last placed DEF |
| `make model` | the two Murphi models (needs the `rumur` package), outside CI |
| `make signoff` | every level rebuilt from a clean checkout, then the whole sign-off run |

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

Done: specification, protocol models, reference model, full RTL, testbench, constraints by mode, synthesis, floorplan, placement, clock trees and global routing. Open, and listed in `signoff/pending`:

- Routing. The global route overflows on 79% of the die: the RAMs block met1 to met4 over 63% of the die and the pixel wiring exceeds the channels (`runs/grt_1.rst`). The flow stops before detailed routing, so no sign-off check that needs a routed layout has run, and the block has no GDS, LEF, Liberty or SPEF views yet.
- Stage setup margins after placement, clock tree and global route.
- Clock skew at the port registers (0.53 ns against 500 ps).
- The scan shift simulation, the four-state simulation in make, and the RC correlation record.

The block is flat, so no flat timing across levels is needed.
