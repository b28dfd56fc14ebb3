Flow release
============

zomba-srf is the first block through the team's sky130hd flow, so its technology set-up, cell lists, RC table and stage margins are the defaults of later blocks. This document gives each of them, where it comes from, and the run that supports it. The tools and their versions are in ``tools/README.rst``.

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
     - none; the cell lists below restrict their use
   * - RAM views
     - ``sky130_sram_macros``, typical Liberty and LEF of ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - run-time copies: the three 0.04 ns slew limits of the address and mask pins are removed, since no cell meets them and repair stops on them, and the constraints set 1.5 ns there; every input pin gets ``ANTENNAGATEAREA 0.06``, since the LEF states none and the antenna repair would not see the RAM inputs
   * - RC table
     - the kit's extraction rules (``rules.openrcx.sky130A.{min,nom,max}.calibre``)
     - per-layer R and C of a minimum-width wire with a neighbour on every other track on both sides, between the layers below and above, and the via resistances; the slow corner takes the maximum rules and the fast corner the minimum
   * - layers
     - technology LEF
     - signals on met1 to met4, met5 for the power grid only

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
   * - global route layer adjustments
     - met1 0.45, met2 0.35, met3 0.1, met4 0.1
     - met1 and met2 also reach the cell pins; route-3 and route-4 route in detail with no violation
   * - placement density
     - 0.50
     - lower than 0.62 halved the global route overflow at the same outline (route-3, v4)
   * - gated clock net weight
     - 1
     - weight 3 pulled the bits of each register of a register file together and spread its read multiplexers (route-3)
   * - fenced regions
     - unit regions sized at 0.50 (pixel control) and 0.55 (north band) density
     - without fences the placer spread units over every channel and their paths crossed the die (route-3)
   * - channel height
     - worst count of horizontal wires over 90% of 2.94 usable tracks per um
     - ``make channel-demand`` on a global route; route-3
   * - antenna repair
     - ratio margin 30%, at global route and again on the detailed wires
     - sign-off found nets up to 3% over that the router's check passed when the repair ran on the global routes alone (sign-off-5)
   * - clock tree
     - clkbuf_16 root, 0.25 ns slew aim, hold repair margin 0.1 ns
     - not yet a default: the stock tree misses the clock-pin slew limit on this floorplan (design review row u)

Stage margins and correlation
-----------------------------

The specification asks for 12% of the period as setup slack after placement, 8% after the clock tree, 5% after global route and zero at sign-off, and for the RC table to keep each layer's R and C within 10% of extraction and the estimated slack of the 1,000 worst endpoints within 3% of the period. ``make margins`` and ``make correlation`` measure them on every run. Neither holds yet, so the release carries the table as generated and no measured margin.

.. list-table:: Measured on route-4
   :header-rows: 1

   * - figure
     - target
     - measured
   * - setup after placement
     - +1.15 ns
     - -1.310 ns
   * - setup after the clock tree
     - +0.77 ns
     - +0.442 ns
   * - setup after global route
     - +0.48 ns
     - -0.968 ns
   * - setup on the extracted final layout
     - 0
     - +0.018 ns
   * - extracted over table C, met1 to met4
     - 0.90 to 1.10
     - 0.901, 1.022, 0.633, 0.710
   * - extracted over table R, met1 to met4
     - 0.90 to 1.10
     - 0.995 to 1.000
   * - clock arrival, estimated against extracted
     - 
     - 6.124 against 5.250 ns

The table overestimates met3 and met4 capacitance by about a third, because a wire on those layers seldom has a neighbour on every other track in this block. Deriving the table from the extraction of a clean route is the next step of the release.
