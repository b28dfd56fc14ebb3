Release 1.5 flow runs (route-33, route-34, exp-ram)
===================================================

Release 1.5 lays the block out again for one RTL change and one constraint change. A vertex whose first beat waited in the input buffer took its program start from ``VERTEX_START`` when the beat left the buffer, so a write in between started it at the new address (Interface, Vertex fetch and output); each buffer entry now keeps the start of its own port transfer (commit 10bd160, 18 flops). The RAM address, mask, data and select inputs were held only by the design-wide 1.0 ns slew limit, because the timer applies a library's default limit to output pins alone and no constraint can name a macro's pin; the run-time RAM view now sets 0.5 ns on each of them, and sign-off reads the same view (commit 7fe7e9c). Every run is ``make final`` on 8 threads in an empty build folder.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - place / tree / global route
     - final setup, hold
     - overflow
     - ECO rounds, cells added
     - outcome
   * - route-33
     - the RTL and RAM view above on release 1.4's flow (commit 7fe7e9c)
     - +1.350 / +0.956 / -0.481
     - +0.333, +0.072
     - 2,804
     - 2, 4,020
     - global route 0.962 ns under its margin at output port ``rop_data[232]``
   * - route-34
     - a second global-route repair round on the routes that the first left (commit 5d6c67a, built again on d6f9169 with the same figures)
     - +1.350 / +0.956 / -0.216
     - +0.329, +0.088
     - 2,690
     - 2, 4,025
     - taken; the global-route margin is still missed and listed
   * - exp-ram
     - route-34 with release 1.4's RAM view (the 0.04 ns limits removed and no other limit), outside the release
     - +1.355 / +1.000 / -0.415
     - +0.544, not read
     - 2,481
     -
     - the global-route miss comes with the RTL change, not with the RAM limit

Route-33's global-route repair reached +0.524 ns, and the legalization and incremental route after it took ``rop_data[232]`` to -0.481 ns: the launching export lane register feeds a repeater at (1072.7, 2216.8) um whose net to the next repeater, 490 um away, grew to 0.516 pF and 2.19 ns of slew where the incremental route took it round the pixel control region's hot spot. Route-34 repairs slew and setup a second time when the first round leaves the slack under the repair's aim. That took the stage from -0.481 to -0.216 ns (TNS -1.691 to -0.350 ns), but the second round's repair stopped at -0.066 ns on the input path from ``tx_req_ready`` to ``u_tex_path.texture_space``: the port is 2.44 mm south of the logic, and the last 350 um hop, under the hot spot, reads 0.44 pF and 0.91 ns. Legalization, the incremental route and the antenna repair (113 repeaters in place of diodes) then left -0.216 ns, with the texture path's credit register (-0.076 ns), bank 1's write data (-0.058 ns) and about a dozen texture path, export and bank endpoints under the margin. The congestion map of route-34 shows the overflow over the pixel control region from about (670, 2400) to (1070, 2850) um, mostly horizontal (3,649 tracks against 760 vertical).

Exp-ram keeps route-34's flow and RTL and gives the flow release 1.4's RAM view. It misses the global-route margin as well (-0.415 ns), and its placement found about as many slew faults (5,240 on route-33, 5,442 on route-32's flow), so the RAM limit is not what moved the global route. The RTL change moves the placement, and route-32's +0.632 ns does not hold on it. The margin is listed as ``stage_margin_grt``, and the ECO closes every path on route-34.

Route-34, before and after the change of this release (route-32 is release 1.4's layout):

.. list-table::
   :header-rows: 1

   * - figure
     - route-32
     - route-34
   * - synthesized cells (sign-off's count)
     - 78,416
     - 78,457
   * - setup after placement, tree, global route (ns)
     - +1.329, +0.978, +0.632
     - +1.350, +0.956, -0.216
   * - final setup, hold (ns)
     - +0.428, +0.087
     - +0.329, +0.088
   * - overflowing gcell edges after global route
     - 1,870
     - 2,690
   * - ECO rounds, cells added, hold buffers
     - 3, 3,519, 3,290
     - 2, 4,025, 3,798
   * - hold and delay cells in the final DEF
     - 4,922, 23,222 um2
     - 5,921, 28,351 um2
   * - standard cell area without fill, tap, decap and diode cells
     - 1,567,933 um2
     - 1,571,137 um2
   * - ``clk`` tree at ss after the ECO: mean arrival, spread
     - 4.97 ns at the tree stage
     - 5.137 ns, 4.931 to 5.381 ns
   * - scan chains
     - 1,337 to 1,343 flops
     - 1,332 to 1,344 flops
   * - worst RAM input slew at sign-off, and its limit
     - 0.746 ns at ss, 1.0 ns
     - 0.362 ns at ss (bank 0's ``u_ram_1/din0[28]``), 0.216 ns at tt and 0.158 ns at ff, 0.5 ns

The hold cells are counted by name and by master (the repair's ``hold`` buffers and the delay cells) in the final DEF. Route-34's RAM input slews were read for all 855 address, mask, data and select inputs by OpenROAD's timer on the final DEF with each corner's hand-off SPEF and the functional constraints, one corner a session; none is over 0.5 ns. Sign-off's electrical check on route-33 (``signoff run --only slack,electrical``) read every RAM input against 0.5 ns from the run-time view at all three corners in both modes, with no pin over; it reports the worst pin of each corner by slack, and at ss that is a slice register at 0.877 ns of 1.0 ns, so every RAM input there has more than 0.123 ns to spare. Its setup and hold slacks were +0.3328 and +0.0716 ns, equal to route-33's final timing.

Checks on route-34 (commit d6f9169, ``make views scan-sim scan-sim-bad`` and ``make flow-check floorplan-check equiv four-state margins correlation``):

- ``make scan-sim`` now simulates the hand-off netlist (``views/zomba_srf.v``), which holds the ECO's 3,798 hold buffers and its repeaters. Every one of the 24 chains (1,332 to 1,344 flops) shifts in 2,752 cycles with ``pclk`` in phase and 10 ns late, and both bad cases fail on their own chain (5 and 3).
- The final netlist is EQUIVALENT to the RTL (exit 0), the views agree, the four-state check passes, and the router leaves no violation after detailed routing and after the ECO.
- Stage margins: met after placement (+1.350 against +1.154 ns), the tree (+0.956 against +0.769 ns) and at the end (+0.329 ns); missed after global route (-0.216 against +0.481 ns), then listed.
- Correlation: every layer's R within 0.8% and C within 6.8% of the table (met4 C 0.932), ``rc_correlation_layers`` passed; 93.4% of the 1,000 worst endpoints within 0.288 ns, largest 0.685 ns, mean -0.049 ns, a listed miss. Of the 66 misses, 45 are the texture request lane's output registers and 8 output ports, and in 56 the estimate is below the extracted slack.
- Floorplan: the outline rule is a listed miss (10.706 mm2, 20.8% starting utilization), and the aspect ratio, now a rule of its own, passes at 1.250.

The whole sign-off ran on the release commit, which builds route-34's DEF again (sign-off-15, runs/signoff_15.rst). The ECO's hold classes were not counted again.

Weaknesses noticed in this release and left as they are: the own checks' bad cases pass on exit 1 alone, and a rule that cannot run (for example a missing set-up folder) also exits 1, so a bad case could pass on a crash; the buffered vertex start is probed at one write timing, and the testbench's ``vertex`` run fails at one thread in its constant-commit case (Testbench, Not checked).
