Design review
=============

The plan was reviewed before design work by reviewers with no part in it, who were given only the requirements and the plan. Concrete cases were worked through it step by step, its budgets were recomputed, and only faults with a failing case were kept. The plan was then corrected, and the Specification and the Interface document hold the corrected design.

Rows 1 to 19 and the two rows marked not taken come from that review, and rows a to c from a second reading of the corrected plan. Rows d to i come from the same kind of review of the middle-channel floorplan (Specification, Regions) after the first global routes, rows j to r from a review of that floorplan for routing after the first detailed routes, and rows s to aa from a review of the fourth arrangement after its first clean route. The review for routing (rows j to r) counted the wires of every data flow across each line between RAM rows and columns, and the wiring of the densest units against the tracks of their regions. Rows j to l stand as the reason for the outline miss.

Bench runs are named by their test (``test=workload`` and so on). The models are run by ``make model``, and the layout runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A vertex thread that waits for its result before it is picked again loops in five cycles, so four threads reach only 80% issue.
     - serious
     - Each thread has a prefetch register and is picked one cycle before issue. The vertex ALU has exactly two register stages as an interface rule, so a thread is picked again four cycles after its last pick without waiting.
     - ``test=vertex`` (dependent chain at n = 4), ``test=workload`` (``vertex_issue_pct``), ALU latency assertion
   * - 2
     - The constant RAM data arrives after the falling edge and cannot cross the top row, the north band and the edge to the operand registers in the rest of the cycle. The program RAM read also feeds decode and select fan-out in one cycle.
     - serious
     - The constant RAMs are addressed at the pick and the constant is registered at the south edge of the north band at issue. Instructions come from the prefetch registers.
     - placed timing at the slow corner, ``runs/``
   * - 3
     - Exports of different vertex threads interleave on ``vo``, so the next stage cannot tell the vertices apart.
     - serious
     - An export token held by the oldest loaded thread and passed on at ``vo_last``, with output buffer space counted at pick.
     - ``test=vertex`` (four threads exporting several registers each)
   * - 4
     - A younger quad picked with its export ahead of an older one either holds the issue stage or is picked again every round, so export in arrival order deadlocks or wastes slots.
     - serious
     - The export-next bit is recorded in the quad table, and such a quad waits outside the round robin until it heads the arrival list. A wrong bit costs one slot.
     - lifecycle model, ``test=export``
   * - 5
     - Write-back credits taken at issue limit pixel issue to the queue depth over the issue-to-write time, 62 to 80% with the planned flops.
     - serious
     - No credit at issue. Results arrive at most once per write slot, so a write-back queue that takes every slot from its threshold of 2 never holds more than 3.
     - pipeline model (queue bound), overflow assertion, ``test=workload`` (``pixel_issue_pct``), ``test=texture``
   * - 6
     - A request offered while ``tx_req_ready``, ``rop_ready`` or ``vo_ready`` is low is lost, its quad blocks the resequencing queue and the table fills and hangs.
     - serious
     - Buffer space for texture requests and exports is counted at issue in the pixel half and at pick in the vertex half.
     - ``test=stalls``
   * - 7
     - After ``rst_n`` alone, stale ALU results, held texture returns or half-sent vertices from before the reset enter new quads and threads.
     - serious
     - The neighbours on ``clk`` are reset with ``rst_n``. A result or return that matches nothing waiting for it is dropped and counted.
     - ``test=reset_clk``, ``test=drops``
   * - 8
     - A quad placed at R = 4 in slot 40 is addressed at 640 to 655 once R becomes 16, which wraps onto slot 8.
     - serious
     - The new R is held pending, quad input closes, and R is applied only once the table is empty.
     - ``test=regs``
   * - 9
     - About 1,536 pixel data wires must reach the east strip through 387 um of channel mouths (about 1,138 tracks), and beats shared by two banks cross RAM rows.
     - serious
     - Operand beats are split by component, so each bank owns a fixed quarter of the operand and result buses. src0 and src1 share one bus, and each channel is sized from its own wire count.
     - first global route and its congestion map, ``runs/``
   * - 10
     - A 480 um north band starts near 69% density at n = 4 and grows to about 78% after taps, clock tree and repair, more than routes on met1 to met4.
     - serious
     - The band is sized from its own cell area at no more than 60%, and n is chosen with the outline under 7 mm2 first.
     - trial placement density by region, ``runs/``
   * - 11
     - A host program write and a vertex prefetch of the same word in one cycle return an undefined word.
     - minor
     - The prefetch waits one cycle on an address match.
     - ``test=apb``
   * - 12
     - A host constant write on port 0 tears a vertex constant read, or waits for ever in a loop that reads constants every cycle.
     - minor
     - Each constant access skips one vertex pick. A read between the four words of one constant is not prevented, and software writes constants while no program reads them.
     - ``test=apb``
   * - 13
     - An asynchronous reset assertion clears RAM controls mid-cycle, and a RAM write under way can land at a wrong place.
     - minor
     - RAM contents are kept except the word whose write is under way, and row a makes this hold by synchronizing the reset.
     - ``test=reset_clk``
   * - 14
     - ``apb_slverr`` with no effect cannot be exact at either edge of ``rst_n``, because the ``pclk`` side learns of the reset some cycles late.
     - minor
     - The outcome is specified for an access under way, with a window at each edge where either outcome is accepted, and the minimum reset length is derived from the delays of both clocks.
     - ``test=reset_clk``, ``test=reset_both``
   * - 15
     - A vertex instruction with an 8-bit opcode, three 5-bit sources, a constant index, a destination and a mask needs 39 bits.
     - minor
     - A 32-bit encoding with a 5-bit opcode and one field shared by the third source and the constant index.
     - ``test=vertex``
   * - 16
     - The pin totals of the vertex ALU and texture interfaces were miscounted.
     - minor
     - Corrected to 536 and 574.
     - floorplan pin placement, ``runs/``
   * - 17
     - The pixel sequencer was placed in the middle channel, far from the program RAM in the top row.
     - minor
     - The program RAM takes the west end of the top row and the sequencer the upper west strip.
     - placed timing, ``runs/``
   * - 18
     - The grid was assumed to be fed over every met5 strap, which the chip cannot do because met5 is the top metal.
     - minor
     - The grid is fed at the met5 strap ends on the east and west edges, and the drop is judged from there.
     - static IR drop of the routed block, ``runs/``
   * - 19
     - The clock trunk must run in the channels, and the channel heights left it out.
     - minor
     - The trunk tracks are counted in each channel's height.
     - first global route and its congestion map, ``runs/``
   * - not taken
     - Stale results after ``rst_n`` alone (row 7), met by a reset epoch bit in the tags.
     - serious
     - Not taken, because it needs a flop that no reset clears, which leaves an unknown tag after reset. The shared ``clk`` reset covers the case.
     - ``test=reset_clk``, ``test=drops``
   * - not taken
     - The issue limit of row 5, met by a fixed pixel ALU latency.
     - serious
     - Not taken, because the write-back queue bound does not depend on the latency, so results stay tagged and may return at any latency.
     - pipeline model, ``test=random``
   * - a
     - An asynchronous assertion of ``rst_n`` reaches the address and control flops of a RAM at different times, so a program or constant word other than the one being written can be changed.
     - serious
     - ``rst_n`` is synchronized in both directions. The RAM selects go inactive one cycle before the domain reset, which is launched from a ``clk`` flop.
     - ``test=reset_clk``, ``test=reset_both`` at the minimum lengths
   * - b
     - A change of R during operation is not tied to the change of program, so new quads can run the old program with the new R.
     - serious
     - After the drain, quad input stays closed until software writes ``PIXEL_RESUME``.
     - ``test=regs``
   * - c
     - ``presetn`` alone, while the ``clk`` side is about to capture a request, can turn a write into one at another address.
     - serious
     - The request's address, data and direction registers have no reset and are held until the ``clk`` side has finished or dropped the request.
     - ``test=reset_pclk``
   * - d
     - The middle channel of about 280 um must hold the quad table, sequencer, write-back queue, operand staging and texture path, whose flops alone take 456,000 um2 of its 634,000 um2, so the placer spills logic into the 32 um channels.
     - serious
     - Done in route-3. The pixel datapaths are sliced by bank and each slice is fenced beside its own row, and the pixel control has its own region at the west end of the constant row. The first plan of this fix kept only the quad table, sequencer and write-back queue in the middle channel (about 255 um at 65%) and sliced the operand and texture datapaths by bank. A trial of that slicing (w18 to w20) raised demand, because banks 1 and 2 have no channel of their own for their slices and the middle channel has no height to spare, so the outline or the north band must give height first.
     - grt-2 and its what-ifs, w18 to w20, ``runs/``
   * - e
     - Each outer port 1 channel must carry the 192 read bits of two banks to the east edge and has about 93 tracks at 32 um, so the operand data must either overflow it or cross other banks' rows through the east strip (row 9 again).
     - serious
     - Done in route-3. Operand staging and transport registers stay with each bank's slice, and the channels are sized from measured demand (163 to 287 um).
     - grt-2, ``runs/``
   * - f
     - Every texture wire (574) now runs from the south edge to the middle channel, so the strips and column gaps past row 1 must carry about 993 wires against about 595 adjusted tracks.
     - serious
     - Done in route-3, where the texture wires also travel in two beats. Each bank gets its own texture slice (coordinates and FP16 to FP24 conversion) beside its channels, and only tags and control reach the central resequencing queue. This needs a change of the texture path's structure.
     - grt-2, ``runs/``
   * - g
     - The texture pins under RAM column 0 and the bank 0 slice must run along channel 0, whose 34 um give about 99 tracks, which the count of 80 long wires left out.
     - serious
     - Done in route-3. The texture edge unit sits in the south channel, which is sized from its measured demand (221 um).
     - grt-2, ``runs/``
   * - h
     - The outer channels are rounded up to the RAM grid after the spare height is worked out, so the north band comes out at about 399 um, under the 418 um that 66% density needs and the 457 um of row 10.
     - serious
     - The rounding now comes before the spare height, and a short band stops the floorplan. The band is 419 um.
     - floorplan report of grt-3, ``runs/``
   * - i
     - The pixel sequencer moves back into the middle channel, away from the program RAM (row 17), so fetch data crosses row 3's openings. Timing holds at an estimated 6.4 ns against 8.6 ns.
     - minor
     - Accepted while the channels are reworked, and counted in the wire table of row f.
     - placed timing at the slow corner, ``runs/``
   * - j
     - A line across a RAM row meets only the strips and column gaps, 271 um and about 641 vertical tracks. Past row 0 run the texture slices of banks 1 to 3 (at least 438 wires in the best pin order) and about 120 control, clock and scan wires, 558 in all (87%) before the cells of the strips and gaps, and 776 (121%) with them. With the data of rows d to f still central, 1,271 wires cross row 1 (218%).
     - serious
     - None inside the targets. Slicing by bank (rows d to f) takes the row crossings down to the texture wires and control, which still fill row 0 to 84% in a die 2,321 um wide.
     - review of the floorplan, w24, ``runs/``
   * - k
     - The outer channels of 32 to 34 um give 81 to 101 horizontal tracks. Even with the datapaths sliced, each must carry about 200 wires along its length, and the 802 pixel ALU wires enter 390 um of channels with about 1,146 tracks (70% before the channels' own cells, 118% with the cells of grt-3).
     - serious
     - None inside the targets. Each outer channel needs about 110 um, 300 um more height than the outline gives.
     - review of the floorplan, w24, ``runs/``
   * - l
     - The middle channel must hold 14,929 flops of the quad table, sequencer, write-back queue, operand staging and texture path, 0.392 mm2 of its 0.552 mm2, and needs about 351 um against 260. With the datapaths sliced it still needs about 282 um, the outer channels 440 um and the band 414 um, 1,136 um against the 809 um that the outline leaves (864 um at 7 mm2).
     - serious
     - None inside the targets. The smallest change of a target that both reviews found is an area limit of about 7.6 mm2 at about 1.37:1 (about 40% starting utilization), or about 8.15 mm2 at 1.25:1.
     - review of the floorplan, w22, w24, ``runs/``
   * - m
     - The quad table receives seven 128-bit one-hot selects from the sequencer, and every bit runs to its slot. With them the table's own wiring needs 107% of the tracks of its area at a density of 0.64, and the densest cut of the middle channel falls inside the table whatever the unit order.
     - serious
     - Done in route-3. Sixteen slot groups exchange 7-bit slot numbers with the other units, the headers live in a queue in arrival order, and the table and sequencer have a region of 1242 x 715 um. Earlier, sending the slot selects as group and member lines decoded at each slot, with the slices, passed the testbench unchanged but moved global route demand by less than 1.3 points (w30, w31), because the table's own 128 x 54 flop array and its two 128-to-1 read multiplexers pack at 0.70 and set the limit. Moving the quad headers out of the channel (w32) took 15% off the overflow, and the rest of the table, laid along a channel 267 um high, still overfills the horizontal layers while met4 stays under half full. The table and sequencer need a region close to square, which the five rows of three RAMs do not leave. This follows the change of targets (row l).
     - w24, w30 to w33, ``runs/``
   * - n
     - The write-back queue is one 384-bit block of 0.057 mm2, whose boundary must pass about 1,646 wires on 1,320 tracks.
     - serious
     - Done in route-3. The queue's entries and write multiplexer are sliced by bank beside each bank's write pins, and only the count, grant and threshold stay central. This follows the change of targets (row l).
     - review of the floorplan, ``runs/``
   * - o
     - The channel heights are set from 80 long wires at 2.9 tracks per um, which fills 100% of the tracks and leaves out read data, operands, texture and local nets. With the met1 rails there are 2.54 tracks per um.
     - serious
     - Done in route-3. Each channel is sized from its worst measured count of wires at 90% of the usable tracks (Specification, Channels and north band).
     - review of the floorplan, ``runs/``
   * - p
     - The west pins of each bank put quad input below export, but rows 1 and 3 are mirrored, so 144 wires of each cross their row in the west strip.
     - minor
     - Not taken. Placing each slice by its row's orientation (w23) saved 0.5 points of demand but added overflow and lost 0.18 ns of setup after the tree.
     - w23, ``runs/``
   * - q
     - Two bits of each RAM's port 1 address sit on its bottom edge and five on its right edge beside port 0, so each bank's port 1 address must reach both of its channels.
     - minor
     - Counted in the wire counts of rows j and k.
     - review of the floorplan
   * - r
     - The vertex flop file at n = 3 (12,312 flops and 32,256 multiplexer inputs) fits the band's tracks only when it is placed by bit under the vertex ALU pins. Placed by register it takes about 76% of the band's tracks, and the band starts at 0.67 against 0.66.
     - minor
     - Partly done in route-3. The pins are ordered by bit and gated clock nets keep weight 1, so the file lies by bit without a guide (row y). The band is placed at 0.67 (row v).
     - review of the floorplan, grt-3, ``runs/``
   * - s
     - The port 0 address, mask and write selects of the write arbiter and the port 1 address of the sequencer are combinational outputs of the pixel control region and run 2.6 to 3.6 mm to the bank registers, whose clock arrives 0.68 ns before the launch clock. With the hold cells that the skew brings, bank 0's and bank 1's byte masks miss setup by 0.134 and 0.370 ns in route-3.
     - serious
     - Closed without the change. With the clock tree of row u, sign-off-7 meets setup at +0.143 ns at ss over every path, these among them. The skew between the region and the bank registers was not measured apart. Registering the commands remains the remedy if a later change brings the skew back.
     - route-3, sign-off-5, sign-off-7
   * - t
     - ``tx_ret_valid & tx_ret_ready`` enables the clock gate of the texture edge's 256-bit return register directly. The gate's clock arrives at 2.57 ns against the 5.11 ns that the port's input delay follows, so 1.5 ns of the 4.3 ns south budget is left, the block's worst path (-0.628 ns in route-3).
     - serious
     - Done at commit 42dbc0f. The return registers load whenever the registered ``tx_ret_ready`` is high, since ``return_valid`` already follows the transfer.
     - route-3, sign-off-5
   * - u
     - The clock tree at the new outline reaches 4.3 ns of slew and 3.1 ns of skew at ss against its aim of 0.25 ns, because each RAM clock pin joins the nearest register leaf, up to 1.1 mm away, and one clkbuf_1 drives three RAM clock pins over a 1,579 um net. Rows s and t follow from the skew, and sign-off's clock-pin slew limit is 150 ps.
     - serious
     - Done at commit 7f1730d. Each RAM clock pin has a buffer chain of its own from the ungated tree, balanced to within 0.1 ns of the registers' mean, the tree builder has sign-off's clock-pin slew and a skew limit, and clock drivers are upsized where a pin is over its slew target (Specification, Clock tree). Sign-off on clock-4 and clock-5 meets the minimum pulse width and the clock-pin slew at tt.
     - route-3, sign-off-5, clock-1 to clock-5
   * - v
     - The floorplan sizes the north band as if the strips beside and above the program RAM belonged to it (274,700 um2), but its fence leaves them out, so the band is planned at 0.50 and placed at 0.67, over the 0.66 of row r, with 589 overflowing gcell edges.
     - serious
     - Done at commits 1d8965d and 97c993b. The fence takes the strip east of the program RAM, and the band is sized and reported over its fence's boxes, where route-17's floorplan plans it at 0.513 (0.63 on route-8's). The band's global route overflows at 24 gcell edges on route-18 (883 on route-17), where most of route-8's 8,034 lay.
     - route-3, band-1, route-17, sign-off-9
   * - w
     - The outline of 10.706 mm2 could not be traced to one input, because the Specification named the 7 mm2 attempt as the source of the demand and the settings another run, and the overflow count of route-3 differed between the stage's two global routes.
     - serious
     - Done. The Specification names outline-1 as the source and 90% as the share, the run records of attempt-4, outline-1 and route-3 give the counts and the command, and signoff/pending gives both overflow counts. At route-3's own demand the script gives 10.0 mm2 at 90%, so the outline is not the smallest that its rule allows, and one channel is at 94%.
     - route-3
   * - x
     - The repair margins of placement, clock tree and global route are 0, so repair aims at zero slack where the stage margins ask 1.15, 0.77 and 0.48 ns, and signoff/pending gave route-2's figures.
     - serious
     - Done at commit 7f1730d. Repair aims at the stage margins, and route-5 meets them after placement (+1.345 ns) and the tree (+0.948 ns). The global route misses its margin (row ad).
     - route-3, route-5, ``make margins``
   * - y
     - The vertex file has no placement guide by bit. It lies by bit because of the pin order and the clock net weight, but each bit column spreads by about 54 um and bits 96 to 127 sit about 250 um east of their pins, which cover only 1,412 to 2,516 um of the usable 1,267 to 2,667 um.
     - minor
     - Done at commit 1d8965d by the pins. The north pins spread over the band's whole width with a fractional step, from 20 um past the program RAM's strip to 10 um short of the keep-out. A fence for each 32-bit component (band-3) raised the overflow from 2,982 to 4,023 edges and was not taken.
     - route-3, band-3, band-4
   * - z
     - The aspect ratio, not the wire demand, sets the width. The strips and gaps give 866 um where the row crossings need 363 to 435 um, and about 1.57 mm2 holds almost nothing. A width from the row demand gives about 9.1 mm2 at about 1.47:1.
     - minor
     - Done in part at commit 1d8965d. The east strip is cut to 60 um, and the width that it gives moves the array east and widens the pixel control region from 1,242 to 1,398 um. The west strip (373 um) and the column gaps carry the rest. The outline itself is unchanged (row ai).
     - route-3, route-14, route-17
   * - aa
     - The Regions table gave only bank 0 the west strip along its row, while the placement gives every bank its own stretch, where its quad input and export pins are.
     - minor
     - Done. The table is corrected.
     - Specification, Regions
   * - ab
     - The flow loads both corners at once, so the port budgets count from the register nearest both corners' mean clock arrival, while sign-off times each corner alone and counts from the register nearest its own mean. On clock-3 that put sign-off's reference 0.134 ns later at ss, and the worst port path, met in the flow, missed by 0.124 ns.
     - serious
     - Done at commit 7f1730d. The ECO repairs setup to 0.15 ns and hold to 0.01 ns, which cover the differences measured on clock-3 and clock-4.
     - clock-3, clock-4
   * - ac
     - The kit's cell LEF gives the antenna diode's pin a gate area, which sign-off's view of the cells does not, so the router's antenna check counted every repair diode as gate and passed 30 to 41 nets that sign-off found over the ratio.
     - serious
     - Done at commit 8df23f5. The run-time copy of the cell LEF drops that gate area, and clock-5 has no antenna fault at sign-off.
     - sign-off-6, clock-3, clock-5
   * - ad
     - The clock gates of the vertex temporaries take their enables from ``va_res_valid`` and ``va_res_tag`` through a decoder whose outputs fan out across the width of the vertex file, and the gates' clock arrives about 1.6 ns before the registers' mean because the branches below them are deep. On the global routes these nets detour, and the stage misses its 5% margin (-1.534 ns on route-5), while the detailed route meets setup.
     - serious
     - Done at commit f7998c2. The fetch, input and temporary registers of the vertex file have one gate for each group of eight bits, so each gate sits among its registers and its branch is short. The stage margin after global routing is +0.679 ns on route-17 against -2.453 ns on route-8, and the global route's own repair no longer undoes it (``runs/band.rst``).
     - route-5, route-11, route-17, sign-off-9
   * - ae
     - The RC table takes every layer at minimum width with a neighbour on every other track, which overstates the capacitance of met3 and met4 by about a third on this block's routes. The tree was balanced on trunks whose estimated latency was 0.87 ns over the extracted one, so on the extracted layout the pixel control's gated branches came out up to 0.58 ns early and 21 port registers missed sign-off's 0.5 ns spread (clock-4).
     - serious
     - Done at commit 63c2ed3 for the layers. The table's capacitance is scaled per layer by the ratios that route-5's correlation measured, and on route-7 every layer is within 2% of extraction, with the estimated clock arrival 0.21 ns over the extracted one. The skew that the extraction shows did not go with it, and the ECO balances the early branches (clock-6). The estimated slack of the worst endpoints stays open (38.0% within 3% of the period), because the global route detours (Flow release).
     - route-5, clock-4, clock-6, route-7
   * - af
     - The release 1.0 layout ended its ECO with three slew faults on nets that its last round routed with detours through the full north band, whose drivers were at their largest size, so the stage ended on faults that its own extraction showed.
     - serious
     - Done at commits b367d30 and 372ab86. The ECO runs up to eight rounds while its extraction shows a fault, gives a repeater to a net whose driver is at its largest size, and stops the flow on a slew, capacitance or fanout fault that its last round leaves, unless ``signoff/pending`` lists the electrical limits. Route-17's ECO ended with none.
     - route-8, route-13, route-17, sign-off-9
   * - ag
     - The design-wide slew limit was the library's 1.5 ns, justified by the buffers that 0.5 ns took on a congested layout. A block at 9.615 ns usually holds data slew near a tenth of the period.
     - minor
     - Done at commit 40580d8. Both modes hold 1.0 ns. On one layout it took 3,483 more buffers at placement (0.8% of the design area), and the ECO then closed every limit in two rounds (route-13 against route-12).
     - route-12, route-13, sign-off-9
   * - ah
     - The RAM clock pins are delayed by chains of up to about eight ``clkbuf_8`` each, about 150 buffers in all, where a tap deeper in the tree or smaller buffers give the same arrival with less power and area.
     - minor
     - Done at commit a3445fb. Each RAM clock pin taps the ungated tree where the fewest buffers bring it to the registers' mean, on a net that a clock cell of size 4 or more drives and with one chain to a net, and the chain is a ``clkbuf_8`` head at a far tap, ``clkbuf_2`` delay buffers and a ``clkbuf_4`` beside the pin. The chains fall from 155 ``clkbuf_8`` (2,133 um2, 1.86 mW) to 136 buffers (974 um2, 1.36 mW), and the tree stage's skew from 0.484 to 0.284 ns, since chains no longer load weak tree nets. The ECO then adds 752 more hold buffers, so sign-off's power falls only from 304.8 to 304.5 mW (route-19 against route-18, ``runs/ram_clock.rst``).
     - route-18, route-19
   * - ai
     - The outline was set from channel demand measured with the hot spots in place, so it may be larger than the demand without them needs.
     - minor
     - Derived again, not changed. On route-12's global route, with the band's hot spot gone, the channels run at 83% to 102% of their tracks, and ``make channel-demand`` gives 2909.30 x 3636.62 um (10.580 mm2) as the smallest 1.25:1 outline that keeps them at 90%. The pixel control region still overflows at 10.706 mm2, so the outline stays, and the area target stays listed with its figure.
     - route-12, route-17
   * - aj
     - The RTL's new clock gates add 1,167 cells to the vertex half, so the first floorplan of the change failed its own band check (710.7 um needed, 710.04 um there) and put the program RAM's top 6.24 um under the core's top, where no row can take the buffers of its port 1 outputs.
     - serious
     - Done at commit 1d8965d. The program RAM keeps at least 30 um of rows above it, and the pixel control region takes its width from the east strip. Route-11's ECO had left 30 port 1 outputs over their 0.028 pF limit.
     - route-11, route-17
   * - ak
     - The band's density was planned over the core's width, which counts the core west of the program RAM and the strip above it, so the fence held the band at 0.457 where the plan said 0.425.
     - serious
     - Done at commit 97c993b (row v).
     - route-17
   * - al
     - The ECO's stop on electrical faults ignored ``signoff/pending``, so a listed miss would have stopped the flow before the final stage and the hand-off views.
     - serious
     - Done at commit 372ab86. A listed miss lets the flow go on, and the list is not an input of the stage.
     - route-17
   * - am
     - The ECO's repeater stood halfway between the driving cell's centre and its loads, which for a RAM output lies inside the RAM, and a net could get a further repeater in each round, clock nets included.
     - serious
     - Done at commit b367d30. The repeater for a capacitance fault stands 20 um from the driving pin, a net gets one at most, and clock nets are left to the clock-pin repair.
     - route-11, route-17
   * - an
     - The east pins of four channels no longer fit their mouths at the new channel heights (channel 3 needs 263 um against 129 um).
     - minor
     - Stated. The pins of a mouth stretch past it onto the edge of the RAM row beside it (Specification, Pins), and their wires reach the channel through the east strip. Route-17 routes them with no violation.
     - route-17
   * - ao
     - The Specification, the review rows and the settings' run citations did not match the change when it was reviewed, and the runs that the settings cite had no record.
     - serious
     - Done. The Specification gives the new floorplan, and ``runs/band.rst`` records the runs.
     - ``runs/band.rst``
   * - ap
     - The program RAM stands over the first RAM column and moves east with the array, so the core west of it (373 x 478 um) and the rows above it (683 x 61 um), about 220,000 um2, lie in no fence, and the band's fence is 8% smaller than at equal strips.
     - serious
     - Tried, not taken. Given to the pixel control region (quad-5), the corner left the global route at 2,715 gcell edges over capacity against 1,172 and setup after placement at +0.417 ns against +1.340 ns, and in the fenced arrangements quad-1 to quad-4 it served the column of the quad input and header queue without removing the hot spot. Route-18's arrangement stays, so the corner stays outside the fences. Moving the RAM 60 um from the west edge was not tried, since it would move the RAM's port 0 pins away from the sequencer.
     - route-17, route-18, quad-1 to quad-5
   * - aq
     - Two settings comments did not match the runs: the band's overflow on route-17 (975 edges, not none) and the placer's target density, which the two large fences override with their own.
     - minor
     - Done. The comments give route-18's figures and the fences' own density.
     - route-17, route-18
   * - ar
     - The floorplan report gave the east strip as 60.26 um where the array leaves 60.72 um, and a comment still shared the width evenly.
     - minor
     - Done. The report measures the strip from the last RAM column.
     - floorplan report
   * - as
     - Bank 3's port 0 pins face the foot of the pixel control region, whose fence kept bank 3's registers out, so its port 0 wires crossed the region's foot: 53 of the 120 nets through its worst gcells on route-17 were bank 3's.
     - serious
     - Done at commit 4797e6e. A strip of 27.6 um at the region's foot belongs to bank 3, and the global route's overflow fell from 3,536 to 1,172 edges (route-18).
     - route-17, route-18
   * - at
     - The bank wires that run up the first column gap turn into the pixel control region at its foot, where the quad table stands, a unit that talks to the rest in 7-bit slot numbers. The region is not ordered by data flow, with the bank-facing units at the foot and the gap's mouth and the quad table and sequencer above them.
     - serious
     - Tried, not taken. Eight arrangements were judged at global route (quad-1 to quad-8): fenced columns and rows by data flow, the bank-facing units in a row at the foot, the sequencer in a row of its own, the corner west of the program RAM, routability-driven placement and density caps over the hot spot. The nets through the worst gcells are the quad table's own and its links to the sequencer and the texture and operand paths, not bank buses, and each arrangement moved the hot spot with the table's read and decode logic. Fences raised the overflow four to six times, and none reached fewer edges at a lower peak with the stage margins met. Route-18's arrangement stays, and the overflow stays listed with its cause.
     - quad-1 to quad-8, route-19
   * - au
     - The misses of the endpoint correlation were put down to the quad table and to causes spread over banks and ports, without a class for each and a fix at its cause before the target was called missed.
     - serious
     - Done, and the target stays listed. Route-18's 84 misses were split net by net into clock and data parts and classed: clock trunks that the global router laid on met1 and met2 (26), a layer other than the guide's (25), the overflow at the quad table (18), capacitance from local wire density (8), short nets priced at whole gcells (5) and one detour; ECO nets and vias explained none. The global router now lays clock trunks on met3 and met4 only, the global-route stage and the correlation estimate from the kit's extraction rules, and both read the constraints again on the estimated wires, so port budgets count from a register chosen with wires. On route-20 95.0% of the endpoints lie within 0.288 ns (largest 0.604 ns), against 90.8% on route-19, and all 50 misses are pessimistic: the rules-based estimate puts about 9% more capacitance than extracted on long single-layer nets (56% of the difference) and the detailed router lays nets on other layers than their guides (57%, partly offset by the clock). Holding long nets to met3 and met4 and a larger met2 adjustment were tried and cost setup or overflow.
     - route-18, P1, P2, corr-1, corr-2, route-20
   * - av
     - Sign-off's power on the workload rose from 290.2 mW (sign-off-8) to 304.8 mW (sign-off-9) without a stated cause, while the RAM clock chains of row ah were left.
     - minor
     - Explained, and row ah taken. Sign-off's per-instance power of the two runs puts the rise in the clock network: 1,532 more clock buffers and inverters (+14.0 mW) and 1,167 more clock gates (+3.4 mW), which come from the vertex file's gates by eight bits (row ad), while the RAM chains drew 1.9 mW. With row ah, sign-off's power is 304.5 mW on route-19 and 304.7 mW on route-20, the release layout (sign-off-10).
     - sign-off-8, sign-off-9, route-19, sign-off-10
   * - aw
     - Sign-off's extraction puts 6 to 18% more capacitance than the flow's on the clock trunks and 6 to 8% more on some long data nets, so the release layout's worst setup path, a clock-gating check of the texture edge unit, reads +0.138 ns at sign-off against +0.449 ns in the flow, more than the ECO's setup margin of 0.15 ns covers.
     - minor
     - Not taken in this release. Sign-off passes, and over all nets sign-off's figure is at or under the flow's (median 0.86). The trunks came out the same way on release 1.1's layout (sign-off-9). A later release can measure the ratio per class of net and either raise the ECO's margin for paths with long trunk branches or extract the trunks in the flow as sign-off does. Done in release 1.4 (row bl): the cause was the place-and-route tool's own extractor, and the flow now extracts with OpenROAD as sign-off does.
     - sign-off-9, sign-off-10
   * - ax
     - A ``presetn`` that falls before a ``clk`` edge has sampled the request of a w write clears the request, so no commit happens and the held components stay held, while the first text said that the ``clk`` side always completes the commit.
     - serious
     - Done. The Interface's table gives both outcomes: the whole commit once the ``clk`` side has taken the request, and otherwise no effect with the components still held.
     - ``test=reset_pclk`` (patched bench)
   * - ay
     - The commit is atomic only for an update written as x, y and z and then w with no other constant write between them. Interleaved updates of two constants, w written first, or writes in column order commit constants without their w, one after the other.
     - serious
     - Done. The Interface states the software rule for an update and the outcome of every other order, and the integration notes replace release 1.2's rule.
     - ``test=apb`` and ``test=vertex`` (patched bench), mutants of the patched RTL
   * - az
     - The plan did not say what the testbench patch adds. The frozen runs write single components, so under the commit no reset meets a commit, and the model judges each word alone, so a torn constant would pass.
     - serious
     - Done. The Specification (ECO: constant commit) lists the patch's contents: the model's hold buffer and commit, the four components judged together, each outcome of the table, resets in each cycle of a two-cycle and a four-cycle commit, and a sustained run that updates constants under vertex programs.
     - patched bench, coverage and mutants (``signoff run`` of the ECO's configuration)
   * - ba
     - The text said that x, y and z writes delay no pick and named the w write alone as ending after the commit, which is false where the write first commits another constant.
     - minor
     - Done. The Interface names the write that caused a commit and limits the claim to writes to the held constant.
     - ``test=vertex`` (patched bench)
   * - bb
     - Read literally, the hold registers of constant k load at the request of a write that first commits constant j, so j's commit would write k's word.
     - minor
     - Done. The Specification states that they load after j's second commit cycle.
     - ``test=apb`` (patched bench)
   * - bc
     - The text named the unit ``u_vertex.u_const``, which does not exist.
     - minor
     - Done. ``u_vertex/u_vertex_const``.
     - the Specification
   * - bd
     - ``bench_vertex_issue_pct`` is measured in a window without APB traffic or constant reads, so it cannot show the commit's cost, and the Interface did not give the pick-to-operand latency needed to judge before and after at the ports.
     - minor
     - Done. The Interface gives the latency of two cycles. In the patched bench the workload run updates eight constants all the time while every vertex ALU instruction reads one of them, so ``bench_vertex_issue_pct`` includes the cost of the commits (96.64% against 97.83% without updates), and the vertex run bounds the gap that each commit leaves.
     - patched ``test=workload`` and ``test=vertex``
   * - be
     - Frozen placement counts every removed start cell, and the ECO removes the gates of the replaced logic.
     - minor
     - Done. The ECO's frozen table keeps ports, pins, pin order and outline, and a goal keeps the moved cells at zero.
     - ``signoff run`` of the ECO's configuration (frozen, goals)
   * - bf
     - Joining the nearest chain does not say where: a ``clk`` flop placed after the lockup latch of a chain's ``pclk`` part breaks shift with ``pclk`` late and fails the chain-clock rule.
     - minor
     - Done. New flops go into the ``clk`` part of a chain, ahead of any lockup latch and never at its end, and the ECO writes its own chain listing.
     - ``make eco-scan-sim`` (both ``pclk`` lags), ``make eco-floorplan-check``
   * - bg
     - The ECO's own checks were not named in the plan.
     - minor
     - Done. The Specification names them, and make signoff and CI run them.
     - ``make eco-checks``, CI
   * - bh
     - After a reset of one domain, software cannot see held components: ``rst_n`` loses acknowledged writes and ``presetn`` leaves stale ones for the next commit.
     - minor
     - Done. The Interface and the integration notes tell software to write a constant whose update a reset may have cut again whole, w last, before any other.
     - ``test=reset_clk``, ``test=reset_pclk`` (patched bench)
   * - bi
     - The ECO's bound on nets routed again was raised from 1,188 to 4,752 after the first clean ECO routed 4,105. An ECO's targets are set before its run from a stated model and are not moved after a miss, and about 3,500 neighbour nets that kept their pins were laid again for a change of 594 nets.
     - minor
     - Open. The reason for the new bound is in the ECO's run record, and the Flow release states the re-lay of neighbours as an open limit of the ECO procedure, with what would confine it (untouched nets' wiring written back or held fixed, changed nets routed alone). Release 1.4 builds the change from the RTL, so no ECO bound applies to it.
     - eco-5, sign-off-13
   * - bj
     - The ECO's 110 new flops were clocked about 1 ns later than the tree's mean (6.124 ns against 5.143 ns at ss) through a tap low in the tree, and a higher tap was not tried.
     - minor
     - Done. Release 1.4 synthesizes the constant commit with the RTL, so its registers are clock-gated, scanned and balanced by the tree builder like every other register; route-29's tree stage spreads all 32,137 ``clk`` registers over 6.012 to 6.304 ns at ss.
     - route-29 (``reports/cts_clocks.txt``)
   * - bk
     - The ECO stage's hold buffers were never explained (finding 2 of the review of release 1.2).
     - minor
     - Done. The hold-repaired endpoints are classed with slack, skew and data delay (Specification, Hold; ``flow/hold_classes.tcl``): most buffers pad endpoints that already meet hold, and scan is the largest class because chain links across clock leaves carry the derates of their unshared clock path. Ordering the chains by leaf cut that class from 2,467 to 930 buffers on a trial but raised the overflow to 6,011 edges with the release's table (route-27) and was not taken. The ECO no longer runs rounds that only pad hold again. Route-29 still adds 6,576 hold buffers, more than route-21's 3,725, since its deeper tree lengthens the unshared paths.
     - route-21, route-27, route-29 (``runs/release_14.rst``)
   * - bl
     - The flow's final extraction read 0.24 ns more setup slack than sign-off's on the ECO's worst path.
     - serious
     - Done. The cause was the place-and-route tool's own extractor, which read the same wires with a median 17% more capacitance than OpenROAD's on short nets and from 11% under to 50% over it on the clock trunks. The flow now extracts with OpenROAD as sign-off does, and on release 1.2's layout its timing came within 17 ps of sign-off's at every register, RAM pin and input port. Output ports differed by up to 0.40 ns in setup, since the two timers take a port's reference register at different clock arrivals; the final timing is now OpenROAD's (row bz).
     - extract-1, so-29, sign-off-14c (``make agreement``)
   * - bm
     - Ordering the chains by leaf was adopted on the scan class alone, while the trial's other classes, rounds and sign-off setup slack got worse, on the old extractor and table.
     - serious
     - Done. The ordering is not used; on the release's table it raised the global route's overflow to 6,011 edges and its slack to -0.937 ns (route-27). The Specification gives it as tried.
     - route-27
   * - bn
     - Output ports read pessimistic in hold as well as in setup: 0.04 to 0.17 ns at every output port on release 1.2's layout, so the ECO pads them for hold that sign-off does not need, and the agreement script compares hold at the worst endpoint only.
     - serious
     - Partly done. The Specification states the hold difference and the output port class is counted (781 endpoints and 1,311 buffers on route-29), and the final timing reads output ports as sign-off does (row bz). Open: a per-endpoint hold comparison in ``make agreement``, and the ECO's padding of output ports against its own timer's pessimism.
     - so-29, ``runs/release_14.rst``
   * - bo
     - The reason for keeping the hold padding rested on a trial extracted with the tool's own extractor; with OpenROAD's extraction the input ports agree with sign-off within 12 ps, so the trial's sign-off misses at input ports may not recur.
     - serious
     - Open. The Specification says so; a run without padding on OpenROAD's extraction, followed by sign-off's slack check, was not made in this release.
     - none yet
   * - bp
     - The ECO's round-stop rule waived every clock pin over the target as soon as sizing left any pin over, with no bound on how far over.
     - serious
     - Done. A round ends the ECO on this ground only when every pin over the 0.22 ns target is one that its own sizing left over and none is over the tree's 0.24 ns limit (commit 451fb9d); route-29 left four pins of vertex file clock gates, at most 0.224 ns.
     - route-29 (``logs/eco.log``), sign-off's clocks check of the release run
   * - bq
     - The rules scaled per layer (corr-3) make long met1 and met2 nets optimistic at global route (median 0.938 to 0.981 of extraction over 300 um) and cannot mend nets that the router moves between layers.
     - serious
     - Done. The scaled rules are not used; the estimate keeps the kit's rules (route-25, ``runs/correlation.rst``).
     - route-25
   * - br
     - The text misstated the old extractor's error on the clock trunks (up to 13% less), where it read them from 11% under to 50% over OpenROAD's.
     - minor
     - Done. The Specification, the tools notes and the extraction script state the measured range.
     - extract-1
   * - bs
     - The RC table prices every clock net on met3 and met4, while most clock leaves run on met1 and met2 (a median leaf 21 against 271 ohm extracted).
     - minor
     - Open. ``make correlation`` has no clock-leaf class; the estimated median clock arrival is 6.225 ns against 6.323 ns extracted on route-29 and 5.011 against 5.122 ns on route-32.
     - route-29, route-32 (``make correlation``)
   * - bt
     - RAM read data nets are priced a few fF above extraction, and the flow and sign-off share the RAM's typical-only timing view, so their agreement says nothing about RAM slack.
     - minor
     - Open. Every RAM path stays an estimate, as the Specification says (Timing margins).
     - none
   * - bu
     - The text claimed the flow's timing equals sign-off's at every register, RAM pin and input port, where the comparison shows differences up to 17 ps.
     - minor
     - Done. The Specification gives the measured 17 ps.
     - extract-1
   * - bv
     - The correlation figures were a fit on the layout they were derived from, route-23 had no record, ``signoff/pending`` still gave route-20's figures, and the table's slow-corner scales are applied to the typical and fast tables without a measurement.
     - minor
     - Partly done. Route-23 and every later run are recorded in ``runs/release_14.rst``, the pending rows give the release layout's figures, and the table derived on route-22 holds within 1.7% on route-29 and 3.8% on route-32. Open: the scales of the typical and fast tables are not measured.
     - route-29 (``make correlation``)
   * - bw
     - Two hold figures of the text were wrong (25 to 35 failing endpoints), and the padding up to about 0.16 ns beyond the 0.01 ns target has no stated cause.
     - minor
     - Partly done. The Specification gives 24 endpoints under the target on route-21 (13 negative) and 8 on release 1.2's layout. Open: why the repair pads that far.
     - route-21
   * - bx
     - Worked case: a scan link across leaves and one within a leaf read the same hold slack in the flow and at sign-off (0.1976 against 0.1971 ns, 0.2009 both), and the ordering code kept chain ends, lockup latch and the ``pclk`` part.
     - minor
     - No change needed; the ordering is not used.
     - the trial of route-21's tree stage
   * - by
     - ``make agreement`` failed on the output port misses with no ``signoff_agreement`` row in ``signoff/pending``, so ``make signoff`` would stop there.
     - minor
     - Done. The row lists the misses with their cause.
     - ``make signoff``
   * - bz
     - The flow's final timing read output ports up to 0.40 ns below sign-off, so the flow's worst setup slack on the release layout (+0.247 ns) was 0.139 ns under sign-off's, and 17 of the 1,000 worst setup endpoints were 0.40 ns apart.
     - serious
     - Done. The final stage times the final DEF with OpenROAD's timer, one corner a process, on the ECO's last extraction (commit 0a4b0f1); on route-29's layout it gave sign-off's worst slacks and all 1,000 worst endpoints within 0.075 ns. The earlier stages and the ECO still time output ports with the place-and-route timer's pessimism.
     - route-29, sign-off-14c (``make agreement``)
   * - ca
     - The placement repair reached every endpoint over the 1.154 ns margin and then gave it away in its closing sizing for area: +1.283 to +0.831 ns on route-29, +1.298 to +0.048 ns on route-30.
     - serious
     - Done. The repair sizes no cell down (commit 0489162): +1.329 ns after placement on route-31 and route-32. Keeping the closing sizing to failing paths alone stopped the repair at its first row (-1.067 ns), so that was not used.
     - route-31, route-32 (``make margins``)
   * - cb
     - The global-route repair aimed exactly at the 0.481 ns margin, and the legalization, incremental route and antenna repair after it took 0.063 to 0.169 ns, so the stage missed by 0.002 ns on route-31.
     - minor
     - Done. The repair aims at 0.65 ns (commit 0489162); route-32 ended global route at +0.632 ns.
     - route-32 (``make margins``)
   * - cc
     - The final timing read the constraints before the parasitics, so the port budgets counted from other registers than sign-off's: on route-32's layout sign-off-14b's agreement check found 481 of the 1,000 worst setup endpoints (input ports and the clock-gate enables behind them) 0.193 ns apart and the worst hold 0.058 ns apart.
     - serious
     - Done. The parasitics are read first, as in sign-off's timing (commit 8bea1ab); on the same layout every endpoint came within 0.0001 ns and the worst slacks were equal. An earlier reading of this case put the difference down to the ECO's sessions with both corners; with the parasitics read first, the ECO's timer and OpenROAD's agree at that port (+0.103 ns).
     - sign-off-14b, sign-off-14c (``make agreement``)
   * - cd
     - The CI run of release 1.4's first release commit stopped at the fast corner's extraction of the hand-off views, and its output named only the log, which a run elsewhere does not keep; the machine's disk then had 6 GB free against the 6.2 GB that a build takes.
     - serious
     - Done. A failed corner prints its exit, the end of its log and the free space (commit 2f79060, seen to fail on an empty DEF), and the old build folders were removed; CI then passed on the release commit (1,985 s, beside the release run).
     - CI of the release commit
   * - cf
     - Sign-off-14b's DRC failed rule m3.7 once: the detailed router left net5495's met3 wires, via pad and patch around a gap of 0.096 um2, under the kit's least hole area of 0.2 um2, and the router's own check does not judge hole area.
     - serious
     - Done. The GDS writer fills holes in the routing metal under the kit's least area on met1 to met4 (commit 9c6da34); on sign-off-14b's GDS it finds that hole alone. The DEF keeps the router's wires, so the filled 0.096 um2 is in the GDS only.
     - sign-off-14c (``drc``), the fill's self-test in ``make check``
   * - ce
     - The deeper clock tree of release 1.4 (22 levels, 6.17 ns at the tree stage on route-29) was put down to the derived RC table, but route-32 on the same table built 18 levels and 4.97 ns.
     - minor
     - Partly done. The Specification gives both trees and says the tree builder spends skew on timing and the placement left it more slack; the share of each cause was not measured.
     - route-29, route-32 (``reports/cts_clocks.txt``)
   * - cg
     - A vertex whose first beat waited in the input buffer took its program start from ``VERTEX_START`` when the beat left the buffer for a thread, so a write after the port transfer started it at the new address, against Interface, Vertex fetch and output. The reference model accepted the start at the first or the last beat, and dst modulo R on the pixel tags.
     - serious
     - Done. Each buffer entry keeps the start of its own port transfer (commit 10bd160). A case at the end of the ``vertex`` run fails on the earlier RTL and passes now, and the model takes the start at the first beat alone and dst as written (commit a66dd5f).
     - ``make bench`` (``vertex``), sign-off-15
   * - ch
     - The constraints and the sign-off configuration said that the RAM view's default of 0.5 ns held every RAM pin once its 0.04 ns limits were dropped, but the timer applies a library's default limit to output pins only, so the RAM inputs were held by the design-wide 1.0 ns (0.746 ns at a bank address pin on release 1.4). An SDC cannot set a slew limit on a macro's pin.
     - serious
     - Done. The run-time RAM view sets 0.5 ns on every address, mask, data and select input, and sign-off reads it (commit 7fe7e9c). On route-34 the worst RAM input is 0.362 ns at ss.
     - route-34, sign-off-15 (``electrical``)
   * - ci
     - ``make scan-sim`` simulated the netlist of the placed, tree or routed database, so the ECO's hold buffers on the scan links were never shifted, and no other check shifts the final netlist.
     - serious
     - Done. It simulates the hand-off netlist (commit d6f9169); every chain of route-34 shifts with both ``pclk`` lags.
     - route-34, sign-off-15 (``make scan-sim``)
   * - cj
     - The correlation script failed alike for a layer out of range and for the endpoint result, and a listed ``rc_correlation`` row, whose reason names the endpoints, passed both; the floorplan's outline rule held the aspect ratio beside the area and utilization that ``floorplan_outline`` names.
     - minor
     - Done. The layer result (``rc_correlation_layers``) and the aspect ratio (``floorplan_aspect``) have keys of their own, and bad cases show a layer miss and a wrong aspect ratio failing while the other row is listed (commit 903fe5d).
     - ``make correlation``, ``make floorplan-check``
   * - ck
     - Route-33, the layout of rows cg and ch, missed the global-route margin by 0.96 ns: the incremental route after the repair detoured a repeater's net round the pixel control region's hot spot.
     - serious
     - Done. The hot spot was the global router's capacity, not the routes: over the quad table's read logic the detailed route of route-34 laid as much horizontal wire as the global router allowed with 0.45 of met1 kept back, with no violation, while the global router led the nets that cross that logic round it at up to 7.5 times their distance. The global router keeps 0.30 of met1 back (commit f0ea810), and route-35 ends the stage at +0.705 ns with 628 edges over capacity, so no margin is listed. Length limits on late nets and full global routes after each repair (late-1, reroute-1 to reroute-3) only moved the detours to other nets. The second repair round of commit 5d6c67a stays and does not run on route-35.
     - route-33, route-34, exp-ram, late-1, reroute-1 to reroute-3, adj-1, route-35, sign-off-16 (``make margins``)
   * - cl
     - The Integration notes gave release 1.2's sign-off, overflow, correlation and IR figures in their open items and power grid sections.
     - minor
     - Done. They give release 1.5's layout figures.
     - sign-off-15
   * - cm
     - A reader of the Interface had to guess at twelve points: ``rq_ready`` for later beats, dst on ``tx_req_tag``, when ``PIXEL_INPUTS`` may be written, what ``VERTEX_STATUS`` counts, temporaries after a load, when an export frees its thread, transfers at the reset edge, bank words at reset, when a register write takes effect, address wrap, the FP16 conversion, and the workload behind the throughput figures.
     - minor
     - Done. The Interface, the Specification and the Integration notes state each (commit 7236aae); the block's behaviour is unchanged.
     - none needed
   * - cn
     - Route-34's estimated slack of the 1,000 worst endpoints fell to 93.4% within 0.288 ns of extracted, up to 0.685 ns apart, with 45 misses at the texture request lane's registers, against 95.5% and 0.556 ns on route-32.
     - minor
     - Partly done. With the global router's met1 capacity of row ck, route-35 has 97.8% within and 22 misses (three at the request lane), but its largest difference, 0.630 ns at one request lane register whose repeater hops the detailed router lays on met4 beside a parallel net where the global route guides them on met2, is over route-32's. Long nets held to met3 and met4 (exp-long) gave 96.2% and 0.698 ns, and 0.50 of met2 kept back (adj-2) missed the global-route margin with 3,988 edges over, so neither was taken; ``rc_correlation`` stays listed with route-35's figure.
     - route-35, adj-2, exp-long (``make correlation``)

The planned cell count of about 85,000 and the outline under 7 mm2 cannot both be met with the real macro size. The plan gives the outline precedence and corrects the count after the trial synthesis (Specification, Outline and vertex threads).

Rows j to l show that no floorplan inside the block targets (an outline under 7 mm2 set by 55% starting utilization, signals on met1 to met4, the interfaces on their edges) has the tracks that the data flow needs. Neither review found one, and the what-ifs w21 to w33 agree. The fourth attempt made the changes of rows d to g, m and n together with a new arrangement of the RAMs, and still needed 103.7% of the capacity at 6.722 mm2 (attempt-4), so the outline is now set from measured wire demand at 10.706 mm2, where the route is clean (route-3). Rows s to aa come from an independent review of that arrangement, which was given the requirements, the plan and the Specification. Rows af to ai come from the review of release 1.0, rows aj to ao from an independent review of the change that answered it (the grouped clock gates of the vertex file and the new region sizes), which found the RTL change equal to the old RTL over 200,000 random cycles in two simulators, rows ap to ar from an independent review of the east strip's arrangement, row as from route-17's congestion report, rows at to av from the review of release 1.1, row aw from sign-off-10, and rows ax to bh from an independent review of release 1.3's constant commit (the Interface and Specification text of the change), which was given the requirements, the plan and the change and worked each case of the Interface's table, a reset of each domain in each commit cycle, scan shift through the new flops and the commit against a vertex pick and a prefetch. Rows bi to bl come from the review of release 1.3, rows bm to by from an independent review of release 1.4's extraction, correlation and hold method, which was given the requirements, the plan and the Specification's text and code of that method, and worked a clock trunk, a long data net, a short net at a RAM pin and a scan path across two clock leaves through it on release 1.2's layout and its sign-off, rows bz to cf from route-29's sign-off comparison, release 1.4's first CI run, the runs route-31 and route-32 and sign-off-14b, rows cg to cm from the review of release 1.4's Interface, constraints and own checks and from route-33, and row cn from route-34's correlation.
