Design review
=============

The plan was reviewed before design work by reviewers with no part in it, who were given only the requirements and the plan. Concrete cases were worked through it step by step, its budgets were recomputed, and only faults with a failing case were kept. The plan was then corrected, and the Specification and the Interface document hold the corrected design. Rows 1 to 19 and the two rows marked not taken come from that review, rows a to c from a second reading of the corrected plan, and rows d to i from the same kind of review of the middle-channel floorplan (Specification, Regions), which came after the first global routes. Rows d to g are open, so the floorplan is not yet fixed.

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
     - Open. Only the quad table, sequencer and write-back queue belong in the middle channel (about 255 um at 65%), with the operand and texture datapaths sliced by bank. A trial of that slicing (w18 to w20) raised demand, because banks 1 and 2 have no channel of their own for their slices and the middle channel has no height to spare, so the outline or the north band must give height first.
     - grt-2 and its what-ifs, w18 to w20, ``runs/``
   * - e
     - Each outer port 1 channel must carry the 192 read bits of two banks to the east edge and has about 93 tracks at 32 um, so the operand data must either overflow it or cross other banks' rows through the east strip (row 9 again).
     - serious
     - Open. Operand staging and transport registers stay with each bank in its port 1 channel, which then needs about 70 um.
     - grt-2, ``runs/``
   * - f
     - Every texture wire (574) now runs from the south edge to the middle channel, so the strips and column gaps past row 1 must carry about 993 wires against about 595 adjusted tracks.
     - serious
     - Open. Each bank gets its own texture slice (coordinates and FP16 to FP24 conversion) beside its channels, and only tags and control reach the central resequencing queue. This needs a change of the texture path's structure.
     - grt-2, ``runs/``
   * - g
     - The texture pins under RAM column 0 and the bank 0 slice must run along channel 0, whose 34 um give about 99 tracks, which the count of 80 long wires left out.
     - serious
     - Open. The texture pins go to the four openings first, and channel 0 is sized from the rest.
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

The planned cell count of about 85,000 and the outline under 7 mm2 cannot both be met with the real macro size. The plan gives the outline precedence and corrects the count after the trial synthesis (Specification, Outline and vertex threads).
