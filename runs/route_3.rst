route-3: fourth routing attempt, outline from wire demand
==========================================================

The fourth attempt changed the pixel half and the floorplan together, as the routing review asked, and was judged at global route on the specification's outline. It did not route there, so the block is laid out at the smallest 1.25:1 outline whose channels stay under 90% of the wire demand that the global route measured. That outline routes in detail with no violation.

RTL changes
-----------

Each change answers a finding of the design review or a figure of route-2, and each passed the testbench with unchanged logs and cycle counts unless noted.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - effect
   * - pixel datapaths sliced by bank, each bank's part of the write-back queue in its slice
     - rows d to g and n: per-pixel data crossed other banks' rows, and the queue was one block whose edge passed about 1,646 wires
     - the write arbiter's ports fell from 1,662 to 134 bits
   * - quad headers in a queue in arrival order (``srf_quad_header_queue``)
     - export is strictly in arrival order, so a random-read header array with 128 clock gates and a 128-bit select was not needed; the worst setup path of sign-off-4 (``u_quad_in.alloc_valid`` to the header gates) ended there
     - the path is gone, the queue's entry gates keep more than 0.5 ns at synthesis
   * - quad table built from 16 slot groups (``srf_quad_group``), 7-bit slot numbers between units
     - row m: seven 128-bit one-hot vectors ran from the sequencer, operand path and texture path to every slot
     - quad table flops 8,273 to 4,110 (4,110 more in the header queue), sequencer flops 783 to 104
   * - texture coordinates and texels in two beats
     - row j: the texture wires of banks 1 to 3 took 87% of the tracks across a RAM row
     - 68 vertical wires a bank in place of 136. A request reaches ``tx_req_valid`` one cycle later (E4), a return is held two cycles later (T+3), and the block takes at most one return in any two cycles (Interface, Texture unit)
   * - pick pointer and issue-stage flags on the free-running clock with a reset
     - they were unknown while their clock gate was closed in reset
     - every control register is known after reset
   * - two flags written as single assignments, and an index inside its array
     - the synthesized reference held an x, so the equivalence proof treated golden values as don't-care
     - the reference has no open value, and the proof script now fails on one

Synthesis gives 76,770 cells (76,816 with the slices alone), 32,116 of them registers. The testbench passes with ``pixel_issue_pct`` 99.27 (99.16 before) and ``vertex_issue_pct`` 97.83. The testbench gained a check of ``tx_ret_ready`` after every taken return, both resets together in each cycle of a program and constant write, a random start state for ``reset_both``, and a case that holds the resume time of the Specification (Texture pass) for all 128 slots. With it the mutant draw catches 30 of 30 and 20 of 20 in control logic (bench-5), and coverage stays at 100% of lines and branches.

Floorplan
---------

The RAMs form four bank rows and a constant row. The pixel control (quad table, sequencer, write arbiter, operand and texture paths, header queue, quad input and export control, registers and APB bridge) has a fenced region at the west end of the constant row under the program RAM, each bank's slice and registers are fenced beside their own row, the texture edge unit is fenced in the south channel, and the vertex pins are interleaved by bit (Specification, Floorplan). Gated clock nets keep weight 1: with weight 3 the temporaries of the vertex file were placed by register, and with weight 1 each bit lies under its pins (component 0 between x = 1029 and 1584 um, component 3 between 2132 and 2458 um in the first trial).

The first trials without the slice, texture edge and header queue fences showed why they are needed. The placer spread the header queue and every slice over the whole die, and paths of one unit crossed it. Placed WNS was -10.8 ns, from ``u_write_arb.queue_read`` to ``u_bank_2.p0_address`` and from a slice's return register through its own conversion. With the fences it was +0.29 ns.

attempt-4: the specification's outline
--------------------------------------

At 2318.40 x 2899.52 um (6.722 mm2) and 54.9% starting utilization the five channels are 32 to 34 um high, and the pixel control region fits only at 0.85 density. The global route needs 103.7% of met1 to met4 (route-2: 114.8%)::

  met1            334138        452135          135.31%            23 /  0 / 191675
  met2            383276        394602          102.96%             0 / 15 / 72785
  met3            415513        468490          112.75%            12 /  0 / 141025
  met4            385797        260349           67.48%             0 /  6 / 36216
  [INFO GRT-9011] ... 73.8% of the die is above 100%.

The channels carry 226 to 265 wires at their worst cut against 94 to 101 usable tracks, and a line across a bank row meets 957 to 1,235 vertical wires against 617 tracks. Four well-founded attempts have now missed the outline, and the miss stays open as ``zomba_srf:goals:die_area_um2``.

Outline from the measured demand
--------------------------------

``make channel-demand`` counts, from the global route's guides, the horizontal wires across cuts through each channel and the vertical wires across the middle of each RAM row, and ``scripts/outline_from_demand.py`` turns the worst counts into channel heights at a target share of the usable tracks (2.94 a um on met1 and met3, 2.39 on met2 and met4). The band and the pixel control region keep the heights that their densities need.

outline-1 (2784 x 3480 um, 9.688 mm2) was set from the same counts on the earlier netlist. Its global route left 23,857 tracks over on 3.9% of the die, in the middle channel and the south channel, where the port 0 sides of two banks and the texture edge meet. Its counts were 542, 410, 725, 330 and 436 wires from the south channel up, and the RAM rows used at most 42% of their vertical tracks. At 90% of the tracks these give the outline of outline-2, 2926.63 x 3658.29 um (10.706 mm2), where the width follows from the aspect ratio and the rows have room to spare.

At that outline the channels no longer overflowed, and the remaining overflow lay in the pixel control region and the north band. Each step below changed one cause that the congestion report named:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (tracks)
     - die above 100%
   * - v1
     - as above, header queue in the pixel control region at 0.60
     - 22,325
     - 4.0%
   * - v2
     - header queue in the west strip, vertex pins by bit
     - 78,028
     - 7.9%
   * - v3
     - header queue back, no band fence in the 33 um above the program RAM
     - 12,842
     - 2.7%
   * - v4
     - placement density 0.50 in place of 0.62
     - 7,236
     - 1.2%
   * - v5
     - constant RAMs at the east end of their row, pixel control region 1242 um wide at 0.50
     - 2,678
     - 0.6%
   * - v6
     - placement density 0.45
     - 12,022
     - 3.0%
   * - v7
     - v5 with the quad table's cells padded by a site each side
     - 13,089
     - 2.6%
   * - v8
     - pixel control at 0.45 on a die 14 um higher
     - 4,517
     - 1.1%

v2 showed that the band fence must not reach into the thin strip above the program RAM, whose 33 um the placer filled with vertex file cells, and that the by-bit pin order removed the band's own hot spot. v6 to v8 gave no gain over v5, so v5 is the floorplan. Its remaining 2,678 tracks lie in the middle of the pixel control region, at 111% of what detailed routing can fill at worst, among the quad table's slot groups.

route-3
-------

v5 taken through detailed routing, the ECO and the final stage on 8 threads. The global route repairs timing now whatever its overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - placement
     - -0.128
     - +0.040
     -
   * - clock tree
     - -0.891
     - +0.100
     -
   * - global route
     - -1.219 (after repair)
     - +0.102
     - 2,678 tracks over on 0.6% of the die
   * - detailed route
     -
     -
     - 0 violations in 47 s, no antenna violation
   * - ECO and final
     - -0.628
     - +0.057
     - 0 violations, slew misses 49 to 12

The worst setup path runs from the ``tx_ret_valid`` port to the clock gate of the texture edge's return register. The port's input delay follows the clock tree's mean latency of 5.11 ns, while the gate's clock arrives at 2.57 ns because the gate sits high in its branch. The next paths run from the held texel's slot in the texture path to the byte masks of banks 0 and 1 (-0.370 ns), where hold repair put ten buffers on a path whose clock at the bank arrives 0.68 ns earlier than at the texture path. Both follow from the stock clock tree's insertion delay of 4.3 to 5.1 ns and its spread between the regions. The clock tree design of the closure work is not done yet.

route-4
-------

route-4 is route-3's flow on the RTL of commit 42dbc0f, whose texture return registers load on the registered ready, with the antenna repair on the detailed wires (commit 3c9e75f), built by ``make check`` from an empty folder on 8 threads at commit 1a4601c.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - synthesis
     -
     -
     - 76,752 cells, 32,116 registers
   * - placement
     - -1.310
     - +0.040
     -
   * - clock tree
     - +0.442
     - +0.100
     - clock slew up to 4.362 ns and skew 3.147 ns at ss
   * - global route
     - -0.968 (after repair)
     - +0.101
     - 13,884 tracks over on 3.3% of the die (8,315 gcell edges listed)
   * - detailed route
     -
     -
     - 0 violations; 401 diodes and 1,847 jumpers on the detailed wires
   * - ECO and final
     - -0.500 to +0.018
     - -0.233 to +0.175 at ss, +0.013 at ff
     - 0 violations

The port-to-gate path is gone, and the ECO closes setup in the flow's own extraction. The overflow at global route moved with the netlist from 2,678 to 13,884 tracks, again in the pixel control region and the band, and detailed routing still ends clean. The clock tree's slew and skew are unchanged, so the clock checks of sign-off stay open.
