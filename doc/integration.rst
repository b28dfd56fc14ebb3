Integration
===========

zomba-srf is delivered as a routed hard block, ``zomba_srf``, placed twice on the chip. It connects to the rasterizer and ROP on its west edge, the pixel ALU on its east edge, the texture unit on its south edge, and the vertex ALU, vertex fetch and vertex output on its north edge, and it is programmed over APB. The port behaviour is given in the Interface document and the block's construction in the Specification. These notes list what the chip must provide and keep.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - the chip provides
   * - ``clk``
     - 9.615 ns in functional mode and 50 ns in scan shift, shared with the neighbours on ``clk``
   * - ``pclk``
     - the APB clock, 20 ns in functional mode and 50 ns in scan shift, asynchronous to ``clk``
   * - ``rst_n``
     - the reset of the ``clk`` domain, shared with the rasterizer, ROP, pixel ALU, texture unit, vertex ALU and vertex fetch
   * - ``presetn``
     - the APB reset
   * - ``scan_en``, ``test_mode``
     - both low in functional mode

``rst_n`` must reset the neighbours on ``clk`` together with the block, because the block relies on it to keep any transfer from before a reset from arriving after it. ``rst_n`` is synchronized in both directions inside the block, so ``clk`` must keep running while ``rst_n`` is low, and ``pclk`` must run as well for the APB side to close an access that the reset cuts short. Each reset must stay low for at least its minimum length, 16 cycles of ``clk`` or 8 of ``pclk`` (whichever is longer) for ``rst_n`` and 4 cycles of ``pclk`` for ``presetn``, as given in Interface, Clocks and resets and derived in Specification, Resets. Either reset can be asserted alone.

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

Every output of the block is driven from a register and every input is registered at the port, so the chip's paths to the block end at a port register. The external budgets per edge and what they leave inside the block are given in Specification, Port budgets.

Software rules
--------------

Program words and vertex constants must be written only while no quad or vertex thread runs them, because a fetch or constant read that meets a write can see either word, and a constant written as four words can be read half old and half new. ``PIXEL_INPUTS`` must stay below the registers per quad in use. Quad input is open with four registers per quad after every reset of the ``clk`` domain, so the rasterizer must not send quads before the pixel program is loaded.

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

Physical integration
--------------------

The outline, pins and blockages are given in the LEF. The outline is 2926.63 x 3658.29 um (10.706 mm2), over the 7 mm2 of the block targets, because no arrangement of the RAMs inside 7 mm2 has the routing tracks that the data flow needs (Specification, Floorplan and Track budget). It is set from the wire demand that the global route measured and is the outline of this version, so the chip floorplan must reserve it for both copies. The pins lie on all four edges, grouped by interface as given in Specification, Pins, and the signal pins are on met3 (east and west) and met2 (north and south). On the north edge each bit's fetch, operand, result and output pins stand side by side between about x = 1267 um and the keep-out, so the vertex ALU, fetch and output buses of the chip arrive interleaved. The block uses met1 to met4 for signals and met5 for its power grid over its whole area.

The power grid is fed only at the ends of its horizontal met5 straps, which are ``VDD`` and ``VSS`` pins on the east and west edges. The chip must connect every strap end on both edges. The static IR drop limit of 3% of 1.8 V is all the block's own and is judged from these pins, so the chip grid must deliver 1.8 V at them.

The 250 x 250 um square in the northeast corner is kept out for the chip's process monitor. The block places no cell and no met1 to met4 shape there, and only its met5 straps cross it.

Hand-off views
--------------

``make views`` builds the views below from the final layout into ``build/zomba_srf/views/``, and ``make final`` the GDS. The abstract, netlist and constraints come from one session, and each corner's parasitics and timing model from a session of its own, since with both corners loaded the fast model would take the slow clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``build/zomba_srf/6_final.gds``
     - the routed block, merged with the cell and RAM layouts
   * - LEF
     - ``zomba_srf.lef``
     - abstract with outline, pins, power pins and obstructions on every layer
   * - Liberty
     - ``zomba_srf_slow.lib``, ``zomba_srf_fast.lib``
     - timing model of the block at ss_100C_1v60 and ff_n40C_1v95, from the functional constraints without the driving cell of the ports
   * - netlist
     - ``zomba_srf.v``
     - the final Verilog netlist, without tap, fill and decap cells
   * - SPEF
     - ``zomba_srf_slow.spef``, ``zomba_srf_fast.spef``
     - extracted parasitics of the routed block with the maximum and minimum RC rules
   * - SDC
     - ``zomba_srf.sdc``, ``zomba_srf_func_model_slow.sdc``, ``zomba_srf_func_model_fast.sdc``
     - the functional constraints as the flow holds them, and the constraints that each timing model was written from

The shift constraints are ``constraints/zomba_srf_shift.sdc`` in the repository. Only a typical Liberty view of the RAM exists, so every slack that ends at or starts from a RAM pin is an estimate, in the block's own sign-off and in any timing the chip derives from these views. The views of this version come from route-3, whose detailed route has no router violation but whose setup slack is not yet met (see the README's open items), so the timing models carry those misses.

Scan
----

The block has full scan in 24 chains, from ``scan_in[23:0]`` to ``scan_out[23:0]``. For shift the chip sets ``scan_en`` and ``test_mode`` high and runs ``clk`` and ``pclk`` at 50 ns (20 MHz). The scan ports have 40% of the shift period outside the block. ``test_mode`` bypasses both reset synchronizers, so ``rst_n`` and ``presetn`` reset their domains directly during test. The RAM chip selects are held inactive while ``scan_en`` is high, so the RAMs are neither written nor covered by the chains.
