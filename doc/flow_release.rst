Flow release
============

zomba-srf is the first block through the team's sky130hd flow, so its technology set-up, cell lists, RC table and stage margins are the defaults of later blocks. The tools and their versions are given in the Tools document (tools/). The figures below are those of route-35, the layout of release 1.6, and of its sign-off run (sign-off-16), unless a row names another run. Release 1.6 changed the share of met1 that the global router keeps back, and release 1.4 the flow's extraction and final timing, the RC table, the placement and global-route repairs and the ECO's rounds; what later blocks should take from them is summed up under `Changes for later blocks`_.

Technology set-up
-----------------

``make setup`` writes the set-up into ``build/setup`` from the installed kit (``$PDK_ROOT/sky130A``) with ``flow/setup/setup.tcl``. Nothing of the kit is committed.

.. list-table::
   :header-rows: 1

   * - item
     - source
     - change from the kit
   * - standard cells
     - ``sky130_fd_sc_hd``: Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, technology and cell LEF
     - a run-time copy of the cell LEF without the gate area of the antenna diode's pin. With it the router's antenna check counted each repair diode as gate and passed nets that sign-off, which reads the diode as diffusion alone, found over the ratio (design review row ac). The cell lists below restrict the use of the cells
   * - RAM views
     - ``sky130_sram_macros``, typical Liberty and LEF of ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - run-time copies, which sign-off reads too. Every address, mask, data and select input of the Liberty view is held to 0.5 ns, in place of the 0.04 ns of the address and mask pins, which no cell meets and on which repair stops, and of no limit on the others, which only the constraints' 1.0 ns would then hold. Every input pin gets ``ANTENNAGATEAREA 0.06``, since the LEF states none and the antenna repair would not see the RAM inputs
   * - RC table
     - the kit's extraction rules (``rules.openrcx.sky130A.{min,nom,max}.calibre``)
     - per-layer R and C of a minimum-width wire with a neighbour on every other track on both sides, between the layers below and above, and the via resistances. Each layer's C is then scaled by the ratios of extracted to table C that the correlation measured against OpenROAD's extraction on route-22 (met1 0.850, met2 0.927, met3 0.839, met4 0.809; route-14's scales against the place-and-route tool's own extraction were 0.879, 0.951, 0.729 and 0.734). The slow corner takes the maximum rules and the fast corner the minimum, both with the slow corner's scales
   * - layers
     - technology LEF
     - signals on met1 to met4, met5 for the power grid only; the global router lays clock trunks on met3 and met4 only
   * - estimates on the global routes
     - the kit's slow-corner extraction rules (``rules.openrcx.sky130A.max.calibre``)
     - read by the router's estimator in the global-route stage and in the correlation (tools/), since the table priced nets inside one or two gcells at whole gcells, up to 1.6 times their extracted capacitance. The rules hold one set of wires for both corners, so placement and the clock tree keep the table, and the global-route stage repairs setup alone. The estimator foretells the place-and-route tool's own extraction and prices short, many-pin met1 and met2 nets up to 22% above OpenROAD's; rules scaled per layer were tried and not taken (corr-3, route-25)
   * - extraction of the routed layout
     - OpenROAD's extractor on a DEF of the database, the kit's rules of each corner (``max`` at ss, ``nom`` at tt, ``min`` at ff) and the via resistances of the technology LEF, one process per corner (``flow/extract.tcl``)
     - as sign-off extracts. The place-and-route tool's own extractor read a median 17% more capacitance on short nets and from 11% under to 50% over on the clock trunks, and the flow's final setup slack read 0.31 ns kinder than sign-off's (extract-1). The ECO, the final timing, the hand-off SPEF and the correlation all use it

Cell lists
----------

``flow/cells/generate.tcl`` writes the lists from the kit's Liberty, and ``make cells-check`` (part of every build) fails when the committed lists in ``flow/cells`` differ from a fresh run. The lists apply exactly the removals of the block targets.

.. list-table::
   :header-rows: 1

   * - list
     - contents
   * - ``dont_use.txt``
     - lpflow and probe cells, drive-1 four-input cells and drive-1 AOI and OAI cells (weak on long routes), and the delay cells, which only hold repair may use
   * - ``hold_cells.txt``
     - the delay cells, for hold repair alone
   * - ``clock_buffers.txt``, ``clock_inverters.txt``
     - clkbuf and clkinv cells, the only cells of the clock trees
   * - ``clock_gates.txt``
     - the integrated clock gate with test enable (sdlclkp) behind ``srf_clock_gate``
   * - ``scan_flops.txt``
     - each flop and its scan twin, for the scan swap after the floorplan
   * - ``tap_cells.txt``, ``fill_cells.txt``, ``decap_cells.txt``
     - taps, fill and decap cells

Stage settings
--------------

The settings of every stage are in ``flow/settings.tcl``, ordered by stage, with the reason for each unusual value beside it. The ones that later blocks should start from:

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason and run
   * - repair margins
     - 1.154 and 0.769 ns after placement and the tree; 0.65 ns at global route, against its margin of 0.481 ns
     - the stage margins of the Specification. With repair aiming at zero, route-4 missed them after placement and the tree (-1.310 and +0.442 ns); route-5 met both. At global route the steps after the repair (legalization, the incremental route and the antenna repair) took 0.169 ns (route-29) and 0.063 ns (route-31) of its slack, and route-31 ended 0.002 ns under the margin; route-32 aimed at 0.65 ns and ended at +0.632 ns. When the first round leaves the slack under 0.65 ns, a second round repairs slew and setup on the routes that it left, since the incremental route can detour a repaired net round a hot spot (route-33: one output path from +0.52 to -0.48 ns). On route-35 the first round ends at +0.705 ns and the second does not run
   * - placement repair
     - setup to the margin with no cell sized down (``-skip_size_down``)
     - the repair closes by sizing every cell together for slack and area; on route-29 that took placement from +1.283 ns, every endpoint over the margin, to +0.831 ns, and on route-30 from +1.298 to +0.048 ns. Without size-downs route-31 ended placement at +1.329 ns with fewer resized cells and buffers (17,344 and 7,249 against 23,637 and 8,791)
   * - global route layer adjustments
     - met1 0.30, met2 0.35, met3 0.1, met4 0.1
     - met1 and met2 also reach the cell pins. With 0.45 on met1 the detailed route laid as much horizontal wire over the quad table's read logic as the global router allowed there, with no violation, and the global router led the nets that cross that logic round it at up to 7.5 times their distance (route-34: -0.216 ns after global route, 2,690 edges over capacity); with 0.30, route-35 ends global route at +0.705 ns with 628 edges over and no router violation (``runs/release_16.rst``). Every route since route-3 is detailed with no violation
   * - placement density
     - 0.40
     - lower than 0.62 halved the global route overflow at the same outline (route-3, v4); 0.5, 0.45 and 0.40 gave 2,982, 2,490 and 2,428 overflowing edges (band-4 to band-6)
   * - data slew limit
     - 1.0 ns in both modes, about a tenth of the period
     - 3,483 more buffers at placement than the library's 1.5 ns, and the ECO closed every limit in two rounds (route-13 against route-12)
   * - gated clock net weight
     - 1
     - weight 3 pulled the bits of each register of a register file together and spread its read multiplexers (route-3)
   * - fenced regions
     - unit regions sized at 0.41 (pixel control) and 0.525 (north band, inside its fence) density
     - without fences the placer spread units over every channel and their paths crossed the die (route-3); at 0.50 both regions overflowed (route-8, ``runs/band.rst``); the band went from 0.52 to 0.525 when the constant commit's cells no longer fitted it with every channel at its minimum (route-21)
   * - strips
     - east strip 60 um, west strip the rest
     - the rows' vertical wires needed 479 um of the 866 um of strips and gaps (route-12); the width widens the pixel control region (route-14)
   * - channel height
     - worst count of horizontal wires over 2.65 tracks per um, 90% of the 2.94 usable tracks per um with 0.45 of met1 kept back and 78% of the 3.38 with 0.30
     - ``make channel-demand`` on a global route; route-3, counts of band-1
   * - scan enable and reset trees
     - balanced trees by location, leaves of 32 loads on ``buf_8``, repaired with the test controls free
     - the timer gives a net held by case analysis no slew, and sign-off found 920 scan enable pins over 1.5 ns in sign-off-6
   * - clock tree
     - ``clkbuf_16`` root; clock-pin slew limit 0.24 ns, leaf aim 0.19 ns and skew limit 0.45 ns at ss; hold repair margin 0.1 ns after the tree
     - sign-off's 150 ps at tt scaled by the measured 1.60 between tt and ss; the skew limit keeps port registers inside sign-off's 0.5 ns spread (clock-2)
   * - RAM clock pins
     - a chain each, from the ungated tree net that needs the fewest buffers (driven by a clock cell of size 4 or more, one chain to a net): a ``clkbuf_8`` at a far tap, ``clkbuf_2`` delay buffers and a ``clkbuf_4`` beside the pin, within 0.1 ns of the registers' mean arrival
     - hung on the nearest register leaf the pins gave 4 ns of slew and failed the pulse width (sign-off-6, clock-3); chains of ``clkbuf_8`` from the nearest tap took 155 buffers and made registers on weak taps up to 0.29 ns late, where these take 136 (route-18 against route-19). A pin with no tap within 2.0 ns of the mean takes a longer chain rather than stopping the stage (route-24 needed it at 10 pins, route-29 and route-32 at none)
   * - global route repair
     - the constraints read again on the estimated wires, electrical repair with the ECO's margins, then setup alone, with the repair's closing sizing kept to failing paths; hold is left to the ECO
     - the closing sizing took 0.35 ns and the hold repair 4,522 buffers and 0.19 ns (route-15, route-16); route-17 met the stage margin at +0.679 ns
   * - ECO
     - up to eight rounds on fresh extractions; setup to 0.15 ns, hold to 0.01 ns, slew and capacitance 20% under their limits, repeaters on wires over 1 mm and on nets whose drivers are at their largest size, a clock buffer ahead of any branch 0.35 ns early, clock pins to 0.22 ns at ss; the rounds end when the only fault left is clock pins that the round's own sizing could not mend, none over 0.24 ns; the flow stops on an electrical fault that the last round leaves unless it is listed
     - each margin covers a difference from sign-off measured on clock-3 to clock-8 (runs/, Clock tree and ECO); release 1.0 ended with three slew faults that its last round could see; release 1.2's rounds 2 to 8 only padded hold again on eight clock pins at their largest driver (893 buffers), and route-23's took 8 rounds and 7,483 cells where route-29 takes 2 and 6,804 and route-32 3 and 3,519
   * - antenna repair
     - ratio margin 30%, at global route, again on the detailed wires, and on the ECO's wires
     - sign-off found nets up to 3% over that the router's check passed when the repair ran on the global routes alone (sign-off-5)

Stage margins and correlation
-----------------------------

The Specification asks for 12% of the period as setup slack after placement, 8% after the clock tree, 5% after global route and zero at sign-off, and for the RC table to keep each layer's R and C within 10% of extraction and the estimated slack of the 1,000 worst endpoints within 3% of the period. ``make margins`` and ``make correlation`` measure them on every run.

.. list-table:: Measured on route-35, the layout of release 1.6
   :header-rows: 1

   * - figure
     - target
     - measured
   * - setup after placement
     - +1.154 ns
     - +1.350 ns, met
   * - setup after the clock tree
     - +0.769 ns
     - +0.956 ns, met
   * - setup after global route
     - +0.481 ns
     - +0.705 ns, met (route-34: -0.216 ns, route-32: +0.632 ns); hold there -0.042 ns, left to the ECO
   * - setup on the extracted final layout
     - 0
     - +0.403 ns in the flow's final timing and at sign-off (sign-off-16); hold +0.083 ns in both
   * - the flow's final slack against sign-off's on the same layout
     - worst setup at ss and hold at ff within 0.03 ns, each of the 1,000 worst setup endpoints within 0.096 ns
     - worst setup 0.0000 ns and worst hold 0.0000 ns apart, all 1,000 worst setup endpoints within 0.0001 ns (sign-off-16, ``make agreement``)
   * - extracted over table C, met1 to met4
     - 0.90 to 1.10
     - 1.009, 1.026, 0.960, 0.933, met
   * - extracted over table R, met1 to met4
     - 0.90 to 1.10
     - 1.002, 1.007, 1.005, 1.000, met
   * - estimated slack of the 1,000 worst endpoints within 0.288 ns of extracted
     - every endpoint
     - 97.8% within, largest difference 0.630 ns, mean -0.039 ns; of the 22 misses 15 are pessimistic (bank write data and addresses that cross the overflow left at the quad table) and 5 are output ports; not met (route-34: 93.4%, 0.685 ns; route-32: 95.5%, 0.556 ns; route-29: 98.3%, 0.569 ns)
   * - clock arrival, estimated against extracted
     -
     - 5.161 against 5.253 ns (route-34: 5.145 against 5.247 ns)

Both figures are now measured against OpenROAD's extraction, which sign-off uses, where release 1.2 measured them against the place-and-route tool's own. The table derived again on route-22 holds within 1.7% per layer on route-29, 3.8% on route-32, 6.8% on route-34 and 6.7% on route-35 (met4's capacitance). The endpoint estimate is not met: the estimator prices short, many-pin nets on met1 and met2 like the tool's own extractor, up to 22% above OpenROAD's, and the detailed router lays about a fifth of the long nets guided on met1 and met2 on met3 and met4 (``runs/correlation.rst``). On route-35 the largest difference is at one texture request lane register, whose repeater hops the global route guides on met2 and the detailed router lays on met4 beside a parallel net, with half as much capacitance again as estimated (``runs/release_16.rst``). On route-29 the tree on the derived table used more levels (mean arrival 6.17 ns at the tree stage against 5.07 ns on route-21's table); on route-32, with the same table and a placement that kept the repair's sizes, it took 18 levels against 22 and 4.97 ns, so the table is not the whole cause (design review row ce). Later blocks should start from this set-up and check both figures again on their own first clean route (``make correlation``), and compare the flow with a sign-off slack run of the same layout (``make agreement``).

Changes for later blocks
------------------------

- Extraction is OpenROAD's, as sign-off's. A flow that reads its own place-and-route tool's extraction was 0.31 ns kinder than sign-off on release 1.2's layout.
- The RC table's layer scales are derived against that extraction (met1 0.850, met2 0.927, met3 0.839, met4 0.809).
- The final timing is OpenROAD's timer's, one corner a process, on the ECO's last extraction. The place-and-route timer reads output port budgets given against a reference register up to 0.40 ns more pessimistically in setup and up to 0.17 ns in hold than sign-off, so its stage slack at output ports understates sign-off's and the ECO pads them for hold.
- Read the parasitics before the constraints in every timing session: the port budgets count from the register nearest the mean clock arrival, which the constraints measure as they are read; read before the parasitics, they chose registers whose port budgets were 0.19 ns away from sign-off's.
- The GDS writer fills holes in the routing metal under the kit's least hole area (m1.7 to m4.7), which the detailed router can leave and its check does not judge.
- The placement repair sizes no cell down (``-skip_size_down``): its closing sizing for area gave back up to 1.25 ns of the margin that it had reached. The global-route repair aims 0.17 ns over the margin, for the legalization, incremental route and antenna repair that follow it.
- The run-time RAM view holds every RAM address, mask, data and select input to 0.5 ns, and sign-off reads the same view. The timer applies a library's default slew limit to output pins only, and an SDC cannot set a limit on a macro's pin, so without it the RAM inputs were held only by the design-wide 1.0 ns.
- The global router keeps 0.30 of met1 back, not 0.45. Where dense logic fills a region, as the quad table's read logic does here, the detailed router lays as much wire as the global router allows with 0.45 kept back, and the global router then leads every net that crosses the region round it; on route-34 that took the global-route stage 0.70 ns under its margin. Compare the detailed route's wire with the global router's capacity over the worst spot of the first clean route.
- A second global-route repair round runs on the routes that the first one left when it ended under its aim; on route-35 it does not run.
- The scan shift simulation runs on the hand-off netlist, with the ECO's hold buffers on the scan links.
- Each result that ``signoff/pending`` can waive has a key of its own (the correlation's layers and endpoints, the floorplan's outline and aspect ratio), so that a row waives only what it names.
- Keep free disk space for two builds: a build takes 6.2 GB, and a CI run stopped at the hand-off views' extraction with 6 GB free.
- The ECO's rounds end when only clock pins that sizing cannot mend are left, under 0.24 ns.
- ``make margins`` fails on a missed stage margin unless ``signoff/pending`` lists it.
- Most hold buffers pad endpoints that already meet hold, and scan links across clock leaves are the largest class (Specification, Hold); chains ordered by leaf and rules scaled per layer were tried here and not taken.

Functional ECO
--------------

Release 1.3 added the constant commit to release 1.2's routed database, and later blocks can take the same procedure for a change of function after routing. Its patches and layout script (``eco/const_commit``) and its make targets (``eco/``) are kept on release 1.3's own commit, d044fca. The block's RTL and testbench contain the change from commit 5f2b740 on, so its later layouts come from the base flow. The patched RTL is synthesized with the block's own script, and the points whose function changed are found by simulating both netlists on the same random patterns, since synthesis restructures the whole netlist after any change. Their cones are copied into the database, cells that then drive nothing are removed, new flops become scan flops in the ``clk`` part of the nearest chains, and new cells are placed with every start cell locked. The repairs run on the extraction with every start cell held at its size, so that none moves. New clock loads hang only on leaf nets driven by clkbuf_16 whose clock pins have slew to spare, through a buffer beside the tap and leaf buffers among the new flops, because loads wired straight to a leaf put its pins over the slew target and the slew repair then reached start cells. New cells are named with escaped bus brackets, as the netlist reader stores release 1.2's cells, or sign-off's timing reads other names for them and leaves their nets without parasitics. The detailed router lays about seven nets again for every net that the ECO touches (4,105 for 594), because it re-lays neighbours in each routing window that it opens, so a bound on the nets routed again must allow for them. Port nets among them would change the abstract's antenna figures, so the script records the wiring of every port net before the change and, after the last repair round, writes it back into each port net that the router re-laid without a change of its pins; the router's check names the nets then in the way, which lose their wires and are routed again with the port nets first (six port nets and one neighbour in release 1.3). Holding the port nets from the repairs instead left slew violations. Each step and figure is in ``runs/eco_const_commit.rst``.

The router's re-lay of neighbour nets is an open limit of the procedure. Release 1.3 set its bound on nets routed again at 1,188 and raised it to 4,752 after the first clean run routed 4,105 (design review row bi), about 3,500 of them neighbours whose pins did not change. An ECO's bounds are set before its run from a stated model and are not moved after a miss. Confining the re-lay would take every untouched net's wiring written back after each route, as the port nets are, or marked fixed in the database before the router runs, with the changed nets routed alone in the windows that they need; neither was tried.
