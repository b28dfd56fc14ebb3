Clock tree and first global route (grt-1)
=========================================

This run took the netlist of synth-2 through placement, the clock tree and global routing with the committed scripts (run r13 of the layout work, 3 min 36 s on 8 threads). It decided that the floorplan cannot route this netlist under 7 mm2 by size alone.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at ss (ns)
     - hold at ss / ff (ns)
     - cell area with taps (mm2)
     - utilization
   * - placement
     - +0.271 / 0
     -
     - 1.763
     - 0.74
   * - clock tree
     - -0.323 / -0.76
     - +0.189 / +0.100
     - 1.875
     - 0.78
   * - global route
     - -1.55 / -78.9
     - -0.397 / -0.158
     - 1.876
     - 0.78

The clock tree has an insertion delay of 4.98 to 5.51 ns, 0.53 ns of skew and at most 0.46 ns of register clock slew, and the ``pclk`` tree 0.95 to 1.03 ns. The worst path after the tree runs from ``vo_ready`` through the output credit adder into the vertex pick qualification. It is an input meeting wide logic, against the rule of the ports, and the credit now returns one edge late (fixed in the RTL after this run, not yet re-run).

Global routing
--------------

::

  met1 172%, met2 138%, met3 132%, met4 93% of capacity
  79.0% of the die over 100%, worst gcell 1899% at (1462.8, 1062.6)
  18.20 m of wire; antenna violations 1753 before repair, 129 nets after

The overflow runs along the whole length of channels 1 to 3 and up the column gaps and strips, and the north band has none. The RAMs block met1 to met4 over 63% of the die, and the pixel half's wiring (the four banks' operand and write paths, and the quad table with its read multiplexers, about 0.315 mm2 and 2.6 times the plan's estimate) exceeds what the channels carry. A what-if at 50% starting utilization and a 7.02 mm2 die still overflowed on 72.6% of the die.

Changes made before this run, each from a cause found in the reports: timing-driven global placement was turned off, because it repaired the netlist while cells still overlapped and grew the cell area by 30%; the north band was sized from every vertex cell instead of its registers; north pins were ordered by bit (vertex wire from 2.78 m to 2.08 m); ``scan_en`` and the domain reset got balanced trees by location in place of 45 and 25 level chains; gated clock nets got a placement weight of 3, which took the tree's skew from 4.2 ns to 0.55 ns. Fencing the quad table in the upper west strip raised total wire by 17% and was dropped.

Not run: detailed routing (the route stage refuses an overflowing global route), fill, GDS, and every sign-off check that needs a routed layout. Routing needs a change to the plan (array arrangement, channel widths against the outline limit, or less pixel wiring), which is the next work.
