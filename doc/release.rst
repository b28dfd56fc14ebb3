Release notes
=============

Release 1.6
-----------

Release 1.6 is commit 3329ccc, a new layout of release 1.5's RTL with the same limits, constraints and testbench. Its whole sign-off, ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder (sign-off-16, recorded in runs/), ends ``SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals``, with the outline goal alone open, and it recorded ``runs/signoff.csv``. Setup (+0.403 ns at ss) and hold (+0.083 ns at ff) are met, and the flow's final timing agrees with sign-off's. The project's own checks pass with the items that ``signoff/pending`` lists.

Changes from 1.5:

- the global router keeps 0.30 of met1's tracks back for the detailed router, not 0.45. Over the quad table's read logic the detailed router had laid as much horizontal wire as the global router allowed there, and the global router led every net that crosses that logic round it, so release 1.5's layout read -0.216 ns after global route. Route-35 reads +0.705 ns there with 628 gcell edges over capacity in place of 2,690, the ECO takes one round and 3,339 cells in place of two and 4,025, and the final setup rises from +0.329 to +0.403 ns;
- the estimated slack of the 1,000 worst endpoints is within 0.288 ns of extracted at 97.8% of them, with 22 misses, against 93.4% and 66 in release 1.5.

Still open, each with its figure and cause, as ``signoff/pending`` lists them: the outline; the global route's 628 overflowing gcell edges, which detailed routing closes; and the estimated slack of the 1,000 worst endpoints, whose largest difference is 0.630 ns at one texture request lane register, over release 1.4's 0.556 ns though release 1.5's was 0.685 ns. The figures of every RAM path rest on the RAMs' typical-only view and are estimates.

Release 1.5
-----------

Release 1.5 is commit 8daecb0, a full layout of one RTL change with the RAM inputs held to a tighter slew limit. Its whole sign-off, ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder (sign-off-15, recorded in runs/), ends ``SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals``, with the outline goal alone open, and it recorded ``runs/signoff.csv``. Setup (+0.329 ns at ss) and hold (+0.088 ns at ff) are met in both modes, equal to the flow's final timing, and the project's own checks pass with the listed items, the global-route stage margin now among them. The layout is route-34's, built again by that run with the same DEF.

Changes from 1.4:

- a vertex whose first beat waits in the input buffer starts at the ``VERTEX_START`` of that beat's port transfer, as the Interface says; it took the value at the time the beat left the buffer, so a write in between started it at the new address (18 flops); the testbench checks it, and its reference model now takes the start at the first beat alone and the dst field of the pixel tags as written;
- every RAM address, mask, data and select input is held to 0.5 ns of slew in both modes, in the flow and at sign-off, by the run-time RAM view (the worst is 0.362 ns at ss on route-34); they were held only by the design-wide 1.0 ns;
- a second global-route repair round runs on the routes that the first left when it ended under its aim;
- the scan shift simulation runs on the hand-off netlist, with the ECO's hold buffers;
- the correlation's layer result and the floorplan's aspect ratio are results of their own, so the pending rows of the endpoint correlation and of the outline waive nothing else;
- the Interface states the points that a reader had to guess (design review row cm), with no change of behaviour.

Still open, each with its figure and cause, as ``signoff/pending`` lists them: the outline; the global route's 2,690 overflowing gcell edges; the global-route stage margin, -0.216 ns against +0.481 ns on paths that cross the pixel control region's hot spot, which release 1.4 met by 0.15 ns and which the RTL change's placement no longer meets; and the estimated slack of the 1,000 worst endpoints, 93.4% within 0.288 ns and up to 0.685 ns apart. The figures of every RAM path rest on the RAMs' typical-only timing view and are estimates.

Release 1.4
-----------

Release 1.4 is commit db71288, the first full layout of the RTL with the constant commit. Its whole sign-off, ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder (sign-off-14c, recorded in runs/), ends ``SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals``, with the outline goal alone open, and it recorded ``runs/signoff.csv``. The layout is route-32's, built again by that run with the same DEF. Two earlier release runs of this release are kept in runs/ as history: sign-off-14 (commit b718fa1, route-29's layout) ended with the same verdict, but its flow missed two stage margins and read output ports 0.40 ns below sign-off, and its CI run stopped at the hand-off views' extraction on a nearly full disk; sign-off-14b (commit f8f2520, route-32's layout) failed DRC once, a met3 hole under the least area that the router left, and its final timing read the constraints before the parasitics, so the agreement with sign-off failed (design review rows cc and cf).

Changes from 1.3:

- the constant commit is part of the RTL and testbench (release 1.3's patches applied unchanged), so its registers are clock-gated, scanned and balanced in the tree like every other register; the north band is planned at 0.525 density to hold its cells;
- the routed layout is extracted by OpenROAD's extractor, as sign-off's is, in place of the place-and-route tool's own, which read the clock trunks and short nets differently and made the flow's final setup slack 0.31 ns kinder than sign-off's (design review rows aw and bl, extract-1); the ECO, the final timing, the hand-off SPEF and the correlation use it;
- the final stage times the final layout with OpenROAD's timer, one process a corner, since the place-and-route timer reads output port budgets up to 0.40 ns below sign-off; the flow's final slack is then sign-off's reading (worst setup and hold 0.000 ns apart, all 1,000 worst setup endpoints within 0.0001 ns), and ``make agreement`` compares every one of the 1,000 worst setup endpoints after a sign-off run;
- the placement repair sizes no cell down, since its closing sizing had taken placement from over the margin to +0.831 ns, and the global-route repair aims at 0.65 ns, over its 0.481 ns margin, for the steps that follow it; every stage margin is met (+1.329, +0.978 and +0.632 ns, route-32);
- the RC table's layer scales are derived against OpenROAD's extraction;
- the ECO's rounds end when the only fault left is clock pins that sizing cannot mend, under 0.24 ns, where release 1.2 ran seven rounds that only padded hold; on route-32 the ECO took three rounds and 3,519 cells, 3,290 of them hold buffers (6,576 on route-29);
- a RAM clock pin with no tap late enough takes a longer chain instead of stopping the tree stage;
- the GDS writer fills holes in the routing metal under the kit's least hole area;
- ``make margins`` fails on a missed stage margin that ``signoff/pending`` does not list, and a failed extraction prints the end of its log and the free disk space.

Still open, each with its figure and cause, as ``signoff/pending`` lists them: the outline; the global route's 1,870 overflowing gcell edges; and the estimated slack of the 1,000 worst endpoints, 95.5% within 0.288 ns and up to 0.556 ns apart. The hold-repaired endpoints are classed (Specification, Hold) and no fix of the largest class was taken. The figures of every RAM path rest on the RAMs' typical-only timing view and are estimates.

Release 1.3
-----------

Release 1.3 is commit d044fca. It is release 1.2's routed layout with one change of function, the constant commit, made as an engineering change order: release 1.2's RTL, testbench and flow scripts are unchanged and rebuild its database, and ``eco/const_commit`` holds the patches of the RTL and the testbench and the layout script that applies the change to that database. ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on commit d044fca (sign-off-13, recorded in runs/) rebuilt release 1.2's database, and its configuration ended ``SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals`` with sign-off-10's figures. It then applied the ECO, whose configuration ended ``SIGNOFF OPEN zomba_srf_const_commit (not signed off): 29 passed; open: goals``, with frozen and the ECO's own goals passing. The project's own checks passed on both layouts, and the run recorded both configurations' figures in ``runs/signoff.csv``. The block is therefore not signed off. Two earlier runs of the release are recorded as well: sign-off-11 (commit 25ee952), whose ECO sign-off failed on parasitics because the ECO had named its new flops with unescaped bus brackets, and sign-off-12 (commit 46b94a3), which repeated the ECO's part with the names escaped.

The software-visible change is the constant commit (Interface, Constant commit). Writes of x, y and z of a vertex constant are held in the ``clk`` domain, and the write of w puts the held components and w into the two constant RAMs in two consecutive cycles with no vertex pick between them. A vertex program therefore reads every constant whole, from before or after an update, provided that software writes an update as x, y and z in any order and w last, with no write to another constant in between. Writes of x, y and z no longer delay vertex picks, and a commit delays at most two. An APB read of a constant returns the committed word. The Interface gives the outcome of every other order and of resets during an update.

The ECO adds 110 flops, four clock gates and their logic (257 cells synthesized, 941 in the layout with buffers, clock leaves and 126 hold buffers) and removes 231 cells that drove nothing afterwards. No start cell moved or changed size, ports, pin shapes, pin order and outline are unchanged, and the new flops joined five scan chains, which now hold 1,319 to 1,371 flops. Setup at sign-off is +0.123 ns (release 1.2's worst path, 15 ps lower than on release 1.2's layout) and hold +0.046 ns, and sign-off's power on the workload, which now updates constants all the time, is 303.4 mW. The hand-off views are rebuilt from the ECO's layout (Integration notes, Release 1.3 views). The abstract equals release 1.2's, the antenna figures of every pin included: the router had re-laid six port nets beside the ECO's nets, and the ECO gives them their release 1.2 wiring back and routes the one net then in their way again. Sign-off counts 4,098 nets routed again.

Still open: release 1.2's open items for both layouts.

Release 1.2
-----------

Release 1.2 is commit 1ff6c09. Its whole sign-off, ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder (sign-off-10, recorded in runs/), ends ``SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals``, and it recorded ``runs/signoff.csv``. The block is therefore not signed off, with the outline goal its only open sign-off item. Setup (+0.138 ns at ss) and hold (+0.042 ns) are met in both modes with extracted parasitics and 5% OCV, as are the electrical limits at 1.0 ns of slew, the clock checks, DRC, LVS, antennas, routing, IR drop (0.26% on each rail, estimates), equivalence, the testbench on RTL and netlists, coverage and mutants. The project's own checks pass too, the stage margins among them, with the endpoint correlation listed. The RTL is that of release 1.1.

Changes from 1.1:

- the RAM clock pins tap the clock tree where the fewest buffers bring them to the registers' mean, on strong tree nets only, with smaller delay buffers: 136 buffers in place of 155 ``clkbuf_8``, and the tree stage's skew falls from 0.484 to 0.284 ns (design review row ah); the ECO adds about 750 more hold buffers, and sign-off's power is 304.7 mW against 304.8 mW;
- the global router lays clock trunks on met3 and met4, where the detailed router puts them, so the estimated clock arrival is within 0.04 ns of the extraction (0.57 ns before);
- the global-route stage and the correlation estimate wires from the kit's extraction rules, and read the constraints again on the estimated wires, so port budgets count from a register chosen with wires; the endpoint correlation rises from 91.6% to 95.0% within 0.288 ns (design review row au);
- eight arrangements of the pixel control region were judged at global route and none was taken (row at, ``runs/quad.rst``); the region keeps release 1.1's arrangement, and the overflow is 1,062 gcell edges against 1,172.

Still open, each with its figure and cause, as ``signoff/pending`` lists them:

- the outline: 10.706 mm2 against under 7 mm2, missed by four attempts; derived again without the north band's hot spot, the rule gives 10.580 mm2, and the pixel control region still overflows at the present outline;
- the global route's 1,062 overflowing gcell edges, over the quad table's read and decode logic, which detailed routing closes with no violation;
- the estimated slack of the 1,000 worst endpoints, 95.0% within 0.288 ns of the extracted slack and up to 0.604 ns apart, every miss pessimistic.

Sign-off's setup slack fell from +0.442 to +0.138 ns, while the flow's own extraction gives +0.449 ns: sign-off's extraction puts 6 to 18% more capacitance on the clock trunks and some long nets of the new worst path, a clock-gating check of the texture edge unit (row aw). The figures of every RAM path rest on the RAMs' typical-only timing view and are estimates.

Release 1.1
-----------

Release 1.1 is commit fbd2192. Its whole sign-off, ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder (sign-off-9, recorded in runs/), ends ``SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: goals``, and it recorded ``runs/signoff.csv``. The block is therefore not signed off, with the outline goal its only open sign-off item. Setup (+0.442 ns at ss) and hold (+0.058 ns) are met in both modes with extracted parasitics and 5% OCV, as are the electrical limits at 1.0 ns of slew, the clock checks, DRC, LVS, antennas, routing, IR drop (0.26% on each rail, estimates), equivalence, the testbench on RTL and netlists, coverage and mutants. The project's own checks pass too, the stage margins among them, with the endpoint correlation listed.

Changes from 1.0:

- the clock gates of the vertex file's fetch, input and temporary registers clock eight bits each, so each gate sits among its registers and the branch under it is short (an RTL change, design review row ad); the stage margin after global routing went from -2.453 to +0.626 ns;
- the floorplan: the channels take their heights from a new measurement, the north band is planned and fenced over the strip east of the program RAM, the east strip is cut to 60 um so the pixel control region widens to 1,398 um, bank 3 has a strip at the region's foot, the program RAM keeps rows above it, the north pins spread over the band and the placer aims lower (rows v, y, z, aj, as); the global route's overflow fell from 8,034 to 1,172 gcell edges;
- the global route's repair buffers long nets, keeps its closing sizing to failing paths and leaves hold to the ECO;
- the ECO runs until the electrical limits hold, with a repeater for a net whose driver is at its largest size, and stops the flow on an electrical fault that it still sees (row af);
- data slew is held to 1.0 ns in both modes in place of the library's 1.5 ns (row ag);
- the RC table is scaled again by route-14's correlation, so every layer is within 4.1% of extraction;
- no scan chain ends on a synchronizer's flop.

Still open, each with its figure and cause, as ``signoff/pending`` lists them:

- the outline: 10.706 mm2 against under 7 mm2, missed by four attempts; derived again without the north band's hot spot, the rule gives 10.580 mm2, and the pixel control region still overflows at the present outline;
- the global route's 1,172 overflowing gcell edges, over the quad table at the foot of the pixel control region, which detailed routing closes with no violation;
- the estimated slack of the 1,000 worst endpoints, 91.6% within 0.288 ns of the extracted slack and up to 0.894 ns apart, missed by three attempts in this release.

The figures of every RAM path rest on the RAMs' typical-only timing view and are estimates.

Release 1.0
-----------

Release 1.0 is commit 4999f5f. Its whole sign-off, ``make signoff`` from an empty build folder (sign-off-8, recorded in runs/), ends ``SIGNOFF OPEN zomba_srf (not signed off): 28 passed; open: electrical, goals``. The block is therefore not signed off. Setup (+0.145 ns at ss) and hold (+0.064 ns) are met in both modes with extracted parasitics and 5% OCV, as are the clock checks, DRC, LVS, antennas, routing, IR drop (0.29% and 0.27%, estimates), equivalence, the testbench on RTL and netlists, coverage and mutants.

The release holds the RTL at VERTEX_THREADS = 3, the testbench, the constraints of both modes, the flow from synthesis to GDS with the post-route ECO, the hand-off views that ``make views`` writes (described in the Integration notes) and the flow release for later blocks (Flow release).

Open items, each with its figure and cause, as ``signoff/pending`` lists them:

- the outline: 10.706 mm2 against under 7 mm2, a target missed by four attempts, because RAM rows that block met1 to met4 leave too few routing tracks in a 7 mm2 outline (Specification, Track budget); the floorplan check's outline rule fails with it;
- slew over 1.5 ns at three pins at ss (worst 2.557 ns), on nets in the north band that the ECO's last round routed with detours where the global route is 125% full, and whose drivers are at their largest size;
- the setup margin after global route (-2.453 ns against +0.481 ns), set by the vertex file's clock-gate enables (design review row ad);
- the correlation of estimated and extracted slack over the 1,000 worst endpoints (largest difference 2.767 ns against 0.288 ns), while the RC table itself is within 2% on every layer;
- the global route's 8,034 overflowing gcell edges, which detailed routing closes with no violation.

The figures of every RAM path rest on the RAMs' typical-only timing view and are estimates.
