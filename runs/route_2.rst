Port buffers and clock-tree trials (route-2, wD, wE)
====================================================

route-2 is the flow of commit 110eb1d from synthesis to GDS on 8 threads, with the hand-off views, the correlation record and every check of ``make check``. It differs from route-1 (``route_1.rst``) in one step: the detailed placement stage buffers every input and output port, which sign-off-3 asked for (368 ports met logic with no buffer). The constraints of commit d9bfa77 change only the shift mode, which the flow does not read.

.. list-table:: route-1 against route-2, slow corner unless named
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - port buffers
     - none
     - 1,238 input, 1,785 output
   * - setup WNS after placement, clock tree, global route (ns)
     - +0.453, +0.276, -1.811
     - +0.432, +0.255, -1.833
   * - global route demand, met1 to met4
     - 115.3%
     - 114.8%
   * - router violations after routing, after the ECO
     - 590,757, 592,847
     - 576,305, 577,813
   * - final setup WNS / TNS (ns)
     - -0.676 / -19.4
     - -0.458 / -12.4
   * - final hold WNS, ss and ff (ns)
     - +0.047, -0.014
     - +0.020, +0.015
   * - clk insertion delay and skew after the tree, ss (ns)
     - 5.60 to 5.95, 0.348
     - 5.39 to 5.81, 0.421
   * - met1 C against the RC table, largest slack difference (ns)
     - 1.162, 2.261
     - 1.144, 2.020

Only ``test_mode``, which is constant in every mode, still meets logic at its pin. The ECO added 483 cells (route-1: 186) and routed 1,415 nets again, and closed hold at both corners. The routing figures moved little, because the overflow does not come from the ports.

Clock-tree trials
-----------------

sign-off-3 found clock-pin slew up to 224 ps at tt against 150 ps, at 2,564 of 32,468 pins. The tree is built for 250 ps at ss, and the typical slew is about 0.73 of the slow one. Two trials on the route-2 flow changed only the tree:

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clock buffers, depth
     - worst clock-pin slew, ss, after the tree (ns)
     - skew, ss (ns)
     - setup WNS at global route, final (ns)
   * - route-2
     - 250 ps aim
     - 3,797, 12 to 16
     - 0.277
     - 0.421
     - -1.833, -0.458
   * - wD
     - 150 ps aim, 200 ps at the registers
     - 6,390, 15 to 22
     - 1.09 (RAM clock pins on register leaves)
     - 0.746
     - -2.308, not read
   * - wE
     - 200 ps aim, RAM leaves driven by ``clkbuf_16``
     - not read
     - 0.205
     - 0.503
     - -3.834, -1.659

wE meets the slew aim at every clock pin, since the RAM clock pins that join register leaves after the tree were the slowest pins of wD. Its worst final path is a quad table clock gate reached through a detoured net of 1.19 pF (2.4 ns in one buffer), and its skew and setup are worse at every stage, so neither trial was taken. The clock tree's slew stays open in ``signoff/pending`` until the routing is reworked, because the detours of the shorted route set most of the late clock edges.

Not run: a whole sign-off on wD or wE, and the correlation record and views of either.

Bank slices (w18 to w20)
------------------------

Design review rows d to g ask for the operand and texture datapaths to be sliced by bank. A trial RTL moved every per-pixel register and multiplexer of the pixel half (quad input data, operand staging and beats, result beats, the write-back queue's data, texture coordinate lanes, texel return and conversion, export conversion and lanes, the port 0 write data multiplexer) into one slice per bank, and left the central units only tags, pointers, counts and valid bits, with 27 shared load and select wires to the slices. Its testbench run (``--only lock,design,bench``) passed with the same figures and identical test logs as the frozen RTL. It was taken to global route on the route-1 floorplan on 4 threads. The trial's RTL is not kept in the repository, since it did not lower the demand.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - demand (met1 / met2 / met3 / met4)
     - overflow (tracks)
     - setup WNS at global route (ns)
   * - route-1
     - central datapaths
     - 76,540
     - 115.3% (152.7 / 118.1 / 117.0 / 78.7)
     - 523,879
     - -1.811
   * - w18
     - bank slices, placed freely
     - 76,816
     - 117.1% (155.6 / 119.4 / 118.6 / 80.2)
     - 540,085
     - -2.715
   * - w19
     - w18 with each slice fenced to its RAM row, banks 1 and 2 kept out of the middle channel
     - 76,816
     - 125.1%
     - 649,593
     - -4.975
   * - w20
     - w19 with 30 um of the middle channel beside their rows added to the fences of banks 1 and 2
     - 76,816
     - 137.9%
     - 823,269
     - -2.297

The overflow never came mainly from the data. In w18 the middle channel still carries the largest share, led by repair buffer nets, the quad table (22,400 cells, 0.349 mm2 after placement) and the sequencer, which the slicing does not touch. A slice with its bank's registers holds about 0.07 mm2 of cells. Banks 0 and 3 have an outer channel, half a port 1 channel and the strips beside their row (about 0.16 mm2), but banks 1 and 2 face the middle channel with port 0 and have only half a 32 um channel and the strips (about 0.09 mm2). Fenced there (w19) their cells fill the strips and column gaps, whose vertical tracks also carry the texture wires and the RAM pin access. Given room in the middle channel (w20), the outer channels nearly clear, but the quad table and sequencer, squeezed into 200 um, raise the middle channel's overflow fourfold. Routing therefore needs a floorplan whose middle channel keeps about 260 um for the quad table and sequencer while the outer channels grow to hold the slices, which takes height from the outline or the north band, or a smaller quad table. That is an architecture decision, and is left to the next review of the plan. ``congestion_w18.png`` is the congestion map of w18 (red horizontal, green vertical, RAMs in blue), drawn by ``make congestion-map``.
