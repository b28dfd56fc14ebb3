Integration
===========

zomba-srf is delivered as a routed hard block, ``zomba_srf``, placed twice on the chip. It connects to the rasterizer and ROP on its west edge, the pixel ALU on its east edge, the texture unit on its south edge, and the vertex ALU, vertex fetch and vertex output on its north edge, and it is programmed over APB. The port behaviour is given in the Interface document and the block's construction in the Specification. These notes give the views that the chip takes and what the chip must provide and keep.

The views of release 1.6 are built from the final database of route-35 (commit 3329ccc), which sign-off-16 built again with the same DEF; they are described under `Release 1.6 views`_. The figures in the other sections are of that layout unless another run is named. The outline, pin positions, keep-out, power grid pins, constraints and port budgets are the same in every release from 1.2 on. Release 1.3 added the constant commit by an ECO on release 1.2's layout, and its views are described below. The block is not signed off, and its open items are listed at the end.

Hand-off views
--------------

``make views`` writes the views into ``build/zomba_srf/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - corner and mode
   * - GDS
     - ``zomba_srf.gds``
     - the routed block merged with the kit's cell and RAM layouts, with every pin drawn in metal and labelled
     - none
   * - abstract
     - ``zomba_srf.lef``
     - outline, 3,029 signal pins, the ``VDD`` and ``VSS`` pins at the met5 strap ends, and obstructions
     - none
   * - netlist
     - ``zomba_srf.v``
     - the final Verilog netlist without tap, fill and decap cells and without supply pins
     - none
   * - parasitics
     - ``zomba_srf_ss.spef``, ``zomba_srf_tt.spef``, ``zomba_srf_ff.spef``
     - extracted from the routed layout with the kit's openrcx rules, the same rules as the block's sign-off
     - maximum, nominal and minimum RC
   * - timing models
     - ``zomba_srf_ss.lib``, ``zomba_srf_tt.lib``, ``zomba_srf_ff.lib``
     - one cell, ``zomba_srf``, with the arcs of every port, the clock tree paths and the pulse width and period checks of both clocks
     - ss_100C_1v60 with maximum RC, tt_025C_1v80 with nominal RC and ff_n40C_1v95 with minimum RC, functional mode
   * - constraints
     - ``zomba_srf_func.sdc``, ``zomba_srf_shift.sdc``
     - the block's constraints of each mode as the flow reads them, with the port delays written out against a reference register, so they need no helper script
     - functional and scan shift

Release 1.6 views
~~~~~~~~~~~~~~~~~

Release 1.6 lays release 1.5's RTL out again with a global route that keeps less of met1 back, so that it no longer leads nets round the pixel control region; the RTL, the constraints and the behaviour are release 1.5's. Every view is new, with the same file names, outline and pin positions as release 1.2's. The SPEF of each corner comes from OpenROAD's extractor, as sign-off extracts. The figures below are those of ``make views`` on route-35.

.. list-table::
   :header-rows: 1

   * - corner
     - ``pa_op_valid`` clock-to-output
     - outputs, clock-to-output
     - latest clock tree path
     - mean ``clk`` arrival at the registers (earliest to latest)
   * - ss (1.60 V, 100 C)
     - 8.617 ns
     - 2.456 to 8.924 ns
     - 5.343 ns
     - 4.931 ns (4.603 to 5.343 ns)
   * - tt (1.80 V, 25 C)
     - 4.710 ns
     - 1.297 to 4.873 ns
     - 2.965 ns
     - 2.738 ns (2.545 to 2.965 ns)
   * - ff (1.95 V, -40 C)
     - 3.075 ns
     - 0.856 to 3.173 ns
     - 1.977 ns
     - 1.830 ns (1.700 to 1.977 ns)

The latest clock tree path at ss is 5.343 ns, against 5.359 ns in release 1.5, 5.174 ns in release 1.4 and 5.143 ns in release 1.2. The port budgets are measured from the mean clock arrival at the block's registers, which moves with the tree, so a chip path keeps the same budget; sign-off measured the port registers within 0.326 ns of the mean at ss. The abstract has release 1.2's size, pins and obstructions. Every port net is routed anew, so the chip's antenna check must read the new abstract. The software-visible behaviour is that of the Interface.

Release 1.3 views
~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2's layout with the constant commit added by an ECO. Its views are built on the release's own commit (``git checkout d044fca``), where ``make eco-views`` writes them with the same file names into ``build/zomba_srf_const_commit/views/`` and checks them as ``make views`` does, and ``make signoff`` builds them among the ECO's own checks. The target exists only on that commit, because the present RTL contains the constant commit and is laid out whole by the base flow. The abstract equals release 1.2's: outline, pin shapes, obstructions and the antenna figures of every pin, so the chip's floorplan, pin assignment, routing to the block and antenna check are unchanged (the ECO's checks on that commit compare the two abstracts). The ECO gave the port nets that the router re-laid their release 1.2 wiring back (eco-5). The netlist, parasitics and timing models are new. In the ss model the outputs lie between 2.253 and 9.383 ns (2.251 and 9.244 ns in release 1.2), and the latest clock tree path is 6.124 ns (5.143 ns), because the ECO's new flops take their clock through a tap buffer, their clock gate and a leaf buffer below a leaf of the tree (eco-3, eco-5). The software-visible change is the constant commit (Interface, Constant commit), and software that streams constants follows the update rule under `Software rules`_.

Each corner is extracted and modelled in a session that loads only that corner's libraries. With several corners loaded, the fast model takes the clock-to-output delays of the slow corner, which would hide hold misses at the top. The models are written from the functional constraints without the driving cell of the inputs. On the clock port its delay would go into every arc, and on every port the chip's own driver would then be counted twice. Their arcs carry no on-chip variation derate, so the chip applies its own. The model writer leaves out path exceptions that name an end point, which in these constraints are only the bounds on paths from one clock to the other. A model arc runs between a port and a register and is measured against that register's own clock, so no arc depends on them.

``make views`` ends with ``scripts/check_views.py``, which fails the target when the views disagree. It checks that the GDS places the 15 RAMs with the kit's layout, that every cut layer has routed vias, that every pin shape of the abstract is drawn in metal and labelled in the GDS, and that the keep-out holds nothing but the met5 grid. It also checks that the netlist, the abstract and the three models have the same ports, and that every clock-to-output and clock tree arc is shorter at tt than at ss and at ff than at tt. The same check is also run with the ff and ss models in reverse order, where it must fail.

.. list-table:: Model figures at 20 fF and an ideal edge at the clock port
   :header-rows: 1

   * - corner
     - ``clk`` tree path, earliest to latest clock pin
     - ``pclk`` tree path
     - clock-to-output of the outputs
     - ``pa_op_valid``
   * - ss
     - 4.603 to 5.343 ns
     - 1.272 to 1.309 ns
     - 2.456 to 8.924 ns
     - 8.617 ns
   * - tt
     - 2.545 to 2.965 ns
     - 0.713 to 0.723 ns
     - 1.297 to 4.873 ns
     - 4.710 ns
   * - ff
     - 1.700 to 1.977 ns
     - 0.473 to 0.484 ns
     - 0.856 to 3.173 ns
     - 3.075 ns

The RAMs have a typical Liberty view only, which every corner uses. Every slack of a path that starts or ends at a RAM is therefore an estimate, and so are the models' minimum period and pulse width of ``clk``. The ss model asks for a period of at least 8.980 ns and a high pulse of at least 1.84 ns on ``clk`` (estimates), which the 9.615 ns clock meets. No port arc passes through a RAM. The RAM clock pins arrive inside the range of the register clock pins, so both ends of the ``clk`` tree paths are registers and do not rest on the RAM model.

Outline and pins
----------------

The outline is 2926.63 x 3658.29 um (10.706 mm2), over the 7 mm2 of the block targets, because no arrangement of the RAMs inside 7 mm2 has the routing tracks that the data flow needs (Specification, Floorplan and Track budget). The chip floorplan must reserve it for both copies.

Every pin is a 1 um deep shape on the edge, 0.30 um wide on met3 and 0.14 um wide on met2, on a routing track of its layer. The abstract leaves a notch of one track pitch round each pin in the obstruction of its layer, so the top router can reach it from outside. Positions below are along the edge, from the south on the east and west edges and from the west on the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span
     - order
   * - west
     - met3
     - 847
     - 16.0 to 3623.4 um
     - for each bank row from bank 0 upwards, six scan chains (``scan_in[k]`` then ``scan_out[k]``) at the mouth of the channel below it, then ``rq_data`` and ``rop_data`` of that bank beside its row. ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` stand in the middle of the scan pins below bank 2 (1290.3 to 1337.2 um). Above the banks come the quad header, valid and ready pins (2450.4 to 3179.3 um) and then ``pclk``, ``presetn`` and APB (3214.0 to 3623.4 um)
   * - east
     - met3
     - 802
     - 37.1 to 2527.2 um
     - each bank's operand and result quarters at the mouths of its two channels, where four mouths' pins stretch past the channel onto the edge of the RAM row beside it, with the pixel ALU control pins in the middle channel (1291.7 to 1336.5 um)
   * - south
     - met2
     - 574
     - 21.4 to 2905.1 um
     - the texture slices of banks 1 and 3 at the west end, the control pins and bank 0 under the middle (1366.4 to 1525.1 um) and bank 2 at the east end
   * - north
     - met2
     - 806
     - 1081.7 to 2666.4 um
     - interleaved by bit at a pitch of 1.84 um: ``vf_data[i]``, ``va_op_data[i]``, ``va_op_data[128+i]``, ``va_op_data[256+i]``, ``va_res_data[i]``, ``vo_data[i]`` for i from 0 upwards, with the control pins of the three interfaces between bits 63 and 64 (1837.5 to 1910.6 um)

Within a group the bits rise with the position. The exact position of every pin is in the abstract, and the groups follow Specification, Pins. On the north edge the chip's vertex ALU, fetch and output buses arrive interleaved, one bit of each side by side.

Keep-out
--------

The 250 x 250 um square in the northeast corner (x from 2676.63 um, y from 3408.29 um) is kept for the chip's process monitor. The block places no cell and no met1 to met4 shape there, and only its met5 straps cross it. The abstract obstructs only met5 over the square, so the chip can place the monitor there and reach it from the north and east edges. The nearest pins end at 2666.4 um on the north edge and 2527.2 um on the east edge.

Power grid
----------

The grid has met1 rails, vertical met4 straps and horizontal met5 straps across the whole width. There are 134 ``VDD`` straps and 134 ``VSS`` straps, 3.2 um wide, alternating every 13.6 um, the lowest ``VSS`` at y = 17.44 um and the lowest ``VDD`` at y = 31.04 um. Because met5 is the top metal, the chip cannot feed the grid over the block's area. Each strap end is a pin 4 um long on the east and west edges, 268 for each net, and the chip must connect every one of them on both edges. The static IR drop limit of 3% of 1.8 V is all the block's own and is judged from these pins, so the chip grid must deliver 1.8 V at them. Sign-off of this layout (sign-off-16) measured 0.264% on ``VDD`` and 0.260% on ``VSS``, worst at constant RAM 0 (estimates, typical RAM model with 5 mW for each RAM).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
     - the chip provides
   * - ``clk``
     - 9.615 ns
     - 50 ns
     - the core clock, shared with the neighbours on ``clk``
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 50 ns
     - the APB clock
   * - ``rst_n``
     - low for at least 160 ns
     - low for at least 800 ns
     - the reset of the ``clk`` domain, shared with the rasterizer, ROP, pixel ALU, texture unit, vertex ALU and vertex fetch
   * - ``presetn``
     - low for at least 80 ns
     - low for at least 200 ns
     - the APB reset
   * - ``scan_en``, ``test_mode``
     - low
     - high
     - the test controls

The minimum lengths are the longer of 16 ``clk`` and 8 ``pclk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for ``presetn``, as given in Interface, Clocks and resets and derived in Specification, Resets. ``rst_n`` is synchronized inside the block in both directions, so ``clk`` must keep running while it is low, and ``pclk`` must run as well for the APB side to close an access that the reset cuts short. Otherwise ``pclk`` can stop while no APB access is under way. Either reset can be asserted alone. ``rst_n`` must reset the neighbours on ``clk`` together with the block, because the block relies on it to keep any transfer from before a reset from arriving after it. Both resets are asynchronous at the ports, and the constraints bound the wire of each by one ``clk`` period (one shift period in shift) with no hold check.

The block's clock trees are inside the models. The mean clock arrival at the block's registers, midway between early and late, is given below, and the port budgets are measured from it.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, mean and range over 32,154 registers
     - ``pclk``, mean over 90 registers
   * - ss
     - 4.931 ns, 4.603 to 5.343 ns
     - 1.300 ns
   * - tt
     - 2.738 ns, 2.545 to 2.965 ns
     - 0.717 ns
   * - ff
     - 1.830 ns, 1.700 to 1.977 ns
     - 0.479 ns

Port budgets
------------

Every output of the block is driven from a register and every input is registered at the port. The block is signed off with the external delays below on each side of every port, measured from the mean clock arrival at its registers. A chip path to or from the block must stay within its budget, and must take at least the minimum for hold. The share left inside the block is derived in Specification, Port budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, functional mode
     - external delay, scan shift
   * - east, pixel ALU (``pa_*``)
     - ``clk``
     - 0 to 3.4 ns
     - 0 to 20 ns
   * - north, vertex ALU, fetch and output (``va_*``, ``vf_*``, ``vo_*``)
     - ``clk``
     - 0 to 3.9 ns
     - 0 to 20 ns
   * - south, texture unit (``tx_*``)
     - ``clk``
     - 0 to 5.0 ns
     - 0 to 20 ns
   * - west, rasterizer and ROP (``rq_*``, ``rop_*``)
     - ``clk``
     - 0 to 4.3 ns
     - 0 to 20 ns
   * - west, APB (``apb_*``)
     - ``pclk``
     - 0 to 10 ns
     - 0 to 20 ns
   * - west, ``scan_in``, ``scan_out``
     - ``clk``, and in shift ``pclk`` for the one chain that ends on a ``pclk`` flop
     - 0 to 3.846 ns
     - 0 to 20 ns

The constraints take a ``sky130_fd_sc_hd__buf_4`` driving every input and 20 fF on every output. The models take the chip's real drivers and loads instead.

Scan
----

The block has full scan in 24 chains, from ``scan_in[23:0]`` to ``scan_out[23:0]``. For shift the chip sets ``scan_en`` and ``test_mode`` high and runs ``clk`` and ``pclk`` at 50 ns (20 MHz). ``test_mode`` bypasses both reset synchronizers, so ``rst_n`` and ``presetn`` reset their domains directly during test, and the tester holds both high while it shifts. The RAM chip selects are held inactive while ``scan_en`` is high, so the RAMs are neither written nor covered by the chains.

The timing models cover the functional mode. Scan shift is handed to the chip as its own constraints, ``zomba_srf_shift.sdc``, which set the shift clocks, hold ``scan_en`` and ``test_mode`` high and give every port 40% of the shift period outside the block. Shift changes only these two inputs, which select each scan flop's data input and bypass the reset synchronizers, so the arcs of the scan ports and of every other data port are the same in shift as in the models. The chip therefore times shift with the same models and the shift clocks. Only the arcs of ``rst_n`` and ``presetn`` differ in shift, where both resets are held high. A flat timing of shift can use the netlist, the SPEF of each corner and the shift constraints.

Neighbour rules
---------------

The block cannot stall the two ALU result streams, so both ALUs must keep the rules below. A violation is not detected in every case, and a result that matches nothing waiting for it is dropped and counted in ``DROP_PIXEL`` or ``DROP_VERTEX``. Non-zero drop counters under normal traffic point to a neighbour fault.

.. list-table::
   :header-rows: 1

   * - neighbour
     - rule
   * - vertex ALU
     - exactly two register stages, so each result is on ``va_res_*`` in the second cycle after its operand beat
   * - pixel ALU
     - at most one result in any two cycles, sent as two beats in consecutive cycles with the same tag, at any latency and in any order
   * - pixel ALU, texture unit, vertex ALU
     - every result carries the tag of its request unchanged (``pa_res_tag``, ``tx_ret_tag``, ``va_res_tag``)
   * - texture unit
     - returns in any order and at any latency, and waits while ``tx_ret_ready`` is low, which the block holds low in the cycle after every taken return, so at most one return is taken in any two cycles
   * - rasterizer, ROP, vertex fetch, vertex output
     - the usual valid and ready rules, with ready on the block's outputs free to stay low for any time

Software rules
--------------

Program words must be written only while no quad or vertex thread runs them, because a fetch that meets a write can see either word. A vertex constant can be updated while vertex programs read it, by writing x, y and z in any order and w last with no other constant write in between (Interface, Constant commit), and a constant whose update a reset may have cut is written again whole before any other. Release 1.2 has no constant commit, so with its views constants too are written only while no vertex program reads them, since a constant written as four words can be read half old and half new. ``PIXEL_INPUTS`` must stay below the registers per quad in use, and is written only while no quad is partly input, such as while quad input is closed. Quad input is open with four registers per quad after every reset of the ``clk`` domain, so the rasterizer must not send quads before the pixel program is loaded.

A change of the registers per quad (R) follows this sequence, which ties the new R to its program:

.. list-table::
   :header-rows: 1

   * - step
     - software
     - block
   * - 1
     - writes the new code to ``PIXEL_REGS``
     - records it as pending and closes quad input at the next quad boundary
   * - 2
     - waits for ``PIXEL_STATUS.drained``
     - sets drained once input is closed and the quad table is empty
   * - 3
     - loads the program for the new R
     - keeps input closed
   * - 4
     - writes ``PIXEL_RESUME`` bit 0
     - applies R and reopens input

A ``PIXEL_RESUME`` write before the block is drained ends with ``apb_slverr`` and changes nothing.

Open items
----------

The block is not signed off. The release sign-off of this layout (sign-off-16) ends SIGNOFF OPEN with the outline goal alone open, and every other check passes. The items below are those open in ``signoff/pending``, with the figures of this layout (route-35).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means at the chip
   * - outline, and the floorplan check's outline rule
     - 10.706 mm2 against at most 7 mm2
     - the chip floorplan reserves the larger outline for both copies
   * - global route overflow
     - 628 gcell edges over capacity after repair, 548 of them over the pixel control region
     - none, since detailed routing closes it with no violation
   * - RC correlation
     - the estimated slack of the 1,000 worst endpoints up to 0.630 ns from the extracted slack against 0.288 ns (97.8% within); each layer's R and C is within 7% of the table and passes on its own
     - none, since the parasitics and models are taken from extraction

The stage margins, the minimum pulse width, the clock-pin slew, the spread of the port registers, the electrical limits (1.0 ns of slew, 0.5 ns at every RAM input), DRC, LVS and the antennas are met on this layout at sign-off. Each RAM clock pin has a buffer chain of its own (design review row u). A trial layout of release 1.0's flow (clock-6) left one net over the antenna ratio at a RAM address pin (870.8 against 400), which the router's own check passes, so the chip's own antenna check should include the block's RAM input nets.
