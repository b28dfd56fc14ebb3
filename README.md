zomba-srf
=========

zomba-srf is the shader register file pair of a 130 nm graphics processor, built as one flat level (`zomba_srf`) on sky130hd with 15 `sky130_sram_2kbyte_1rw1r_32x512_8` RAMs at 104 MHz. The pixel half keeps the registers of up to 128 quads in four banks of three RAMs, issues one quad instruction every two cycles to the pixel ALU on the east edge, sends texture requests south and resumes quads in request order, and exports finished quads to the ROP on the west edge in arrival order. The vertex half keeps the registers of its vertex threads in flops and feeds the vertex ALU on the north edge with three operands every cycle. Programs and vertex constants are loaded over APB.

![placed layout](runs/layout.png)

The design is **not signed off** and not routed. It is placed and has its clock trees on its floorplan, the whole sign-off run on that layout ends SIGNOFF OPEN with 15 checks passed, and the open items are listed under "Status" and in `signoff/pending`.

Targets and results
-------------------

| target (specification) | measured | run |
|---|---|---|
| core clock 104 MHz (9.615 ns) at ss_100C_1v60, 290 ps setup and 50 ps hold uncertainty, 5% OCV | +0.453 ns after placement (ideal clocks), +0.276 ns after the clock tree, -1.811 ns on overflowing global routes | grt-3 |
| setup margin 12% after placement (+1.15 ns) | +0.453 ns, not met | grt-3 |
| setup margin 8% after the clock tree (+0.77 ns) | +0.276 ns, not met | grt-3 |
| setup margin 5% after global route (+0.48 ns), zero at sign-off | -1.811 ns, not met; no routed layout | grt-3 |
| hold | met after the clock tree at ss and ff | grt-3 |
| outline about 1.25:1, 55% starting utilization, under 7 mm2 | 2321.16 x 2902.24 um, 6.737 mm2, 1.250:1, 54.9% | grt-3 (floorplan check) |
| about 85,000 cells, VERTEX_THREADS 1 to 5 | 76,540 cells at VERTEX_THREADS = 3 (87,791 at 4 needed 7.04 mm2) | synth-1, grt-3 |
| 250 x 250 um northeast keep-out | clear of cells and met1 to met4 | grt-3 (floorplan check) |
| full scan in 24 chains | 24 chains of 1,348 to 1,353 flops, pclk flops behind a lockup latch; every chain shifts in simulation | grt-3 (`make scan-sim`) |
| no control output unknown after reset | known from the fourth clk edge in the RTL and the synthesized netlist | `make four-state` |
| pixel issue at least 95% of one quad instruction per two cycles | 99.16% | bench-3, sign-off-2 |
| vertex issue at least 95% of min(n,4)/4 | 97.83% | bench-3, sign-off-2 |
| testbench catches 26 of 30 mutants and 14 of 20 in control logic | 30 of 30 and 20 of 20 | bench-4 |
| routed with no overflow and no router DRC violation | global route demand is 115% of met1 to met4 capacity; no what-if up to 6.98 mm2 fits | grt-2, grt-3, w1 to w17 |
| static IR drop 3% per rail | not measured (the grid's own estimate on the placement: 0.47%) | none |
| pre-route R and C within 10%, slack within 3% of the period | not measured | none |

Figures come from the runs in `runs/index.rst`; the commit of each is named in `runs/index.rst`. Slacks that end at or start from a RAM pin are estimates, because the RAMs have a typical Liberty view only.

Building
--------

The project needs the installed kit (`$PDK_ROOT/sky130A`), the sign-off command `signoff`, OpenROAD, KLayout and the four tools listed in `tools/README.rst`, which also says which tool runs each step. `build/` may be a link to a folder outside the checkout, and every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make check` | the test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis, the layout flow as far as it goes, the early sign-off on the placed DEF, the floorplan and scan check, the equivalence of the last netlist with the RTL, the scan shift simulation, the four-state check, the stage margins and the congestion map, each own check with a case that it must fail on |
| `make synth`, `make floorplan`, `make place`, ... | one stage and those before it; a stage is redone only when the content of its inputs changes |
| `make picture`, `make congestion-map` | the layout picture of the last DEF, and the global router's overflow by direction |
| `make scan-sim`, `make four-state`, `make margins` | the scan shift simulation, the four-state check and the stage margins alone |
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

Done: specification, protocol models, reference model, full RTL, testbench, constraints by mode, synthesis, floorplan, placement, clock trees, global routing, the scan shift simulation, the four-state check and the stage margin script. Open, and listed in `signoff/pending`:

- Routing. The global route needs 115% of the met1 to met4 capacity (`runs/grt_2.rst`). The RAMs block met1 to met4 over 63% of the die, and the pixel half's wiring exceeds the channels between them. Seventeen what-ifs, up to a 6.98 mm2 die with two vertex threads, still overflowed, and the review of the floorplan (`doc/design_review.rst`, rows d to g) calls for texture and operand datapaths sliced by bank, which changes the RTL. The flow stops before detailed routing, so the sign-off checks that need wires, the GDS and the hand-off views (LEF, Liberty, SPEF) are not there yet, and the ECO stage and the RC correlation record are not written.
- Stage setup margins after placement, clock tree and global route.
- Clock tree: 5.6 to 6.0 ns of insertion delay at ss, 0.35 ns of skew over all clock pins, measured by the clock tree stage (`reports/cts_clocks.txt`); the 500 ps port-register rule of sign-off is not judged yet, because it needs extraction.
- RTL freeze is not declared, since routing may still change the texture and operand paths.

The whole sign-off command was run on the clock-tree layout (`runs/signoff_1.rst`): lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid and goals pass; every check that needs extracted wires stays open.

The block is flat, so no flat timing across levels is needed.
