Flow release
============

zomba-srf is the first block through the team's sky130hd flow, so its technology set-up, cell lists, RC table and stage margins are the defaults of later blocks. The tools and their versions are given in the Tools document (tools/). The figures below are those of route-20, the layout of release 1.2 (sign-off-10), unless a row names another run.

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
     - run-time copies. The three 0.04 ns slew limits of the address and mask pins are removed, since no cell meets them and repair stops on them, and the constraints' 1.0 ns holds there. Every input pin gets ``ANTENNAGATEAREA 0.06``, since the LEF states none and the antenna repair would not see the RAM inputs
   * - RC table
     - the kit's extraction rules (``rules.openrcx.sky130A.{min,nom,max}.calibre``)
     - per-layer R and C of a minimum-width wire with a neighbour on every other track on both sides, between the layers below and above, and the via resistances. Each layer's C is then scaled by the ratios of extracted to table C that the correlation measured, on route-5 and again on route-14 (met1 0.879, met2 0.951, met3 0.729, met4 0.734). The slow corner takes the maximum rules and the fast corner the minimum
   * - layers
     - technology LEF
     - signals on met1 to met4, met5 for the power grid only; the global router lays clock trunks on met3 and met4 only
   * - estimates on the global routes
     - the kit's slow-corner extraction rules (``rules.openrcx.sky130A.max.calibre``)
     - read by the router's estimator in the global-route stage and in the correlation (tools/), since the table priced nets inside one or two gcells at whole gcells, up to 1.6 times their extracted capacitance. The rules hold one set of wires for both corners, so placement and the clock tree keep the table, and the global-route stage repairs setup alone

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
     - 1.154, 0.769 and 0.481 ns after placement, the tree and global route
     - the stage margins of the Specification. With repair aiming at zero, route-4 missed them after placement and the tree (-1.310 and +0.442 ns); route-5 met both
   * - global route layer adjustments
     - met1 0.45, met2 0.35, met3 0.1, met4 0.1
     - met1 and met2 also reach the cell pins; every route since route-3 is detailed with no violation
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
     - unit regions sized at 0.41 (pixel control) and 0.52 (north band, inside its fence) density
     - without fences the placer spread units over every channel and their paths crossed the die (route-3); at 0.50 both regions overflowed (route-8, ``runs/band.rst``)
   * - strips
     - east strip 60 um, west strip the rest
     - the rows' vertical wires needed 479 um of the 866 um of strips and gaps (route-12); the width widens the pixel control region (route-14)
   * - channel height
     - worst count of horizontal wires over 90% of 2.94 usable tracks per um
     - ``make channel-demand`` on a global route; route-3, counts of band-1
   * - scan enable and reset trees
     - balanced trees by location, leaves of 32 loads on ``buf_8``, repaired with the test controls free
     - the timer gives a net held by case analysis no slew, and sign-off found 920 scan enable pins over 1.5 ns in sign-off-6
   * - clock tree
     - ``clkbuf_16`` root; clock-pin slew limit 0.24 ns, leaf aim 0.19 ns and skew limit 0.45 ns at ss; hold repair margin 0.1 ns after the tree
     - sign-off's 150 ps at tt scaled by the measured 1.60 between tt and ss; the skew limit keeps port registers inside sign-off's 0.5 ns spread (clock-2)
   * - RAM clock pins
     - a chain each, from the ungated tree net that needs the fewest buffers (driven by a clock cell of size 4 or more, one chain to a net): a ``clkbuf_8`` at a far tap, ``clkbuf_2`` delay buffers and a ``clkbuf_4`` beside the pin, within 0.1 ns of the registers' mean arrival
     - hung on the nearest register leaf the pins gave 4 ns of slew and failed the pulse width (sign-off-6, clock-3); chains of ``clkbuf_8`` from the nearest tap took 155 buffers and made registers on weak taps up to 0.29 ns late, where these take 136 (route-18 against route-19)
   * - global route repair
     - the constraints read again on the estimated wires, electrical repair with the ECO's margins, then setup alone, with the repair's closing sizing kept to failing paths; hold is left to the ECO
     - the closing sizing took 0.35 ns and the hold repair 4,522 buffers and 0.19 ns (route-15, route-16); route-17 met the stage margin at +0.679 ns
   * - ECO
     - up to eight rounds on fresh extractions; setup to 0.15 ns, hold to 0.01 ns, slew and capacitance 20% under their limits, repeaters on wires over 1 mm and on nets whose drivers are at their largest size, a clock buffer ahead of any branch 0.35 ns early, clock pins to 0.22 ns at ss; the flow stops on an electrical fault that the last round leaves unless it is listed
     - each margin covers a difference from sign-off measured on clock-3 to clock-8 (runs/, Clock tree and ECO); release 1.0 ended with three slew faults that its last round could see
   * - antenna repair
     - ratio margin 30%, at global route, again on the detailed wires, and on the ECO's wires
     - sign-off found nets up to 3% over that the router's check passed when the repair ran on the global routes alone (sign-off-5)

Stage margins and correlation
-----------------------------

The Specification asks for 12% of the period as setup slack after placement, 8% after the clock tree, 5% after global route and zero at sign-off, and for the RC table to keep each layer's R and C within 10% of extraction and the estimated slack of the 1,000 worst endpoints within 3% of the period. ``make margins`` and ``make correlation`` measure them on every run.

.. list-table:: Measured on route-20, the layout of release 1.2
   :header-rows: 1

   * - figure
     - target
     - measured
   * - setup after placement
     - +1.154 ns
     - +1.340 ns, met
   * - setup after the clock tree
     - +0.769 ns
     - +0.981 ns, met
   * - setup after global route
     - +0.481 ns
     - +0.486 ns, met (hold there -0.075 ns, left to the ECO)
   * - setup on the extracted final layout
     - 0
     - +0.449 ns in the flow (hold +0.069 ns), +0.138 ns at sign-off (hold +0.042 ns), where sign-off's extraction puts 6 to 18% more capacitance on the clock trunks (design review row aw)
   * - extracted over table C, met1 to met4
     - 0.90 to 1.10
     - 1.036, 1.033, 0.962, 0.979, met
   * - extracted over table R, met1 to met4
     - 0.90 to 1.10
     - 0.998, 0.996, 0.999, 1.000, met
   * - estimated slack of the 1,000 worst endpoints within 0.288 ns of extracted
     - every endpoint
     - 95.0% within, largest difference 0.604 ns, mean -0.038 ns; not met (route-18: 91.6%, 0.894 ns)
   * - clock arrival, estimated against extracted
     -
     - 5.377 against 5.340 ns (route-18: 5.892 against 5.319 ns)

The scaled table meets the layer correlation, and the stage margins are met, but the estimate of the worst endpoints is not. Route-18's misses were classed net by net (``runs/correlation.rst``): clock trunks that the global router laid on met1 and met2, nets that the detailed router laid on other layers than their guides, the overflow at the quad table, and short nets priced at whole gcells. The clock trunk layers, the estimate from the extraction rules and the constraints read on the wires took the figure from 90.8% to 95.0%. Every miss left is pessimistic: the rules put about 9% more capacitance than extracted on long single-layer nets, and some nets guided on met1 and met2 are laid on met3 and met4. Later blocks should start from this set-up and check both figures again on their own first clean route (``make correlation``).

Functional ECO
--------------

Release 1.3 added the constant commit to release 1.2's routed database, and later blocks can take the same procedure for a change of function after routing. Its patches and layout script (``eco/const_commit``) and its make targets (``eco/``) are kept on release 1.3's own commit, d044fca. The block's RTL and testbench contain the change from commit 5f2b740 on, so its later layouts come from the base flow. The patched RTL is synthesized with the block's own script, and the points whose function changed are found by simulating both netlists on the same random patterns, since synthesis restructures the whole netlist after any change. Their cones are copied into the database, cells that then drive nothing are removed, new flops become scan flops in the ``clk`` part of the nearest chains, and new cells are placed with every start cell locked. The repairs run on the extraction with every start cell held at its size, so that none moves. New clock loads hang only on leaf nets driven by clkbuf_16 whose clock pins have slew to spare, through a buffer beside the tap and leaf buffers among the new flops, because loads wired straight to a leaf put its pins over the slew target and the slew repair then reached start cells. New cells are named with escaped bus brackets, as the netlist reader stores release 1.2's cells, or sign-off's timing reads other names for them and leaves their nets without parasitics. The detailed router lays about seven nets again for every net that the ECO touches (4,105 for 594), because it re-lays neighbours in each routing window that it opens, so a bound on the nets routed again must allow for them. Port nets among them would change the abstract's antenna figures, so the script records the wiring of every port net before the change and, after the last repair round, writes it back into each port net that the router re-laid without a change of its pins; the router's check names the nets then in the way, which lose their wires and are routed again with the port nets first (six port nets and one neighbour in release 1.3). Holding the port nets from the repairs instead left slew violations. Each step and figure is in ``runs/eco_const_commit.rst``.

The router's re-lay of neighbour nets is an open limit of the procedure. Release 1.3 set its bound on nets routed again at 1,188 and raised it to 4,752 after the first clean run routed 4,105 (design review row bi), about 3,500 of them neighbours whose pins did not change. An ECO's bounds are set before its run from a stated model and are not moved after a miss. Confining the re-lay would take every untouched net's wiring written back after each route, as the port nets are, or marked fixed in the database before the router runs, with the changed nets routed alone in the windows that they need; neither was tried.
