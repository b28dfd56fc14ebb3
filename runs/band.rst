Hot spots, gate enables and the global-route margin (band-1 to band-17, route-9 to route-18)
===========================================================================================

Route-8, the layout of release 1.0, left 8,034 gcell edges over capacity after the repair on its global route (125% at worst, 3.2% of the die), in the north band and in the pixel control region, and its worst setup slack there was -2.453 ns against the margin of +0.481 ns. The channels and strips were nearly empty of cells. The worst paths ran from ``va_res_tag`` to the clock gates of the vertex temporaries: the file lies by bit, so the 32 registers behind one gate spread over about 400 um, the gated branch took two buffer levels, and the gate's clock pin arrived about 1.6 ns before the registers' mean. The enables of those gates also reached them with 3.2 ns of slew, since the global-route stage repaired timing but not slew. The congestion report listed the gated clock roots of the vertex file, its select lines and its repair nets in the worst gcells along the north edge, and the quad table's own nets in the pixel control region.

All runs start from the netlist of their commit's RTL on 7 or 8 threads and are judged at global route, since the stages to global route take about four minutes. Route runs go on through the ECO. The figures are from ``reports/*_slack.txt``, ``reports/grt_overflow.txt`` and the router's line on its tightest area.

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before it (or the run named)
     - setup after placement / tree / global route (ns)
     - global route: edges over, tightest, die over 100%
   * - band-1
     - route-8's flow with three changes: every clock gate split in the flow into copies by the place of its registers (601 gates, 2,070 copies), ``repair_design`` after global routing, and the band's fence takes the strip east of the program RAM (row v)
     - +1.377 / +1.022 / -0.284
     - 9,606, 127%, 3.1%
   * - band-2
     - band-1 with a 1.0 ns slew limit
     - +1.361 / +1.029 / -1.168
     - 9,706, 129%, 3.3%
   * - band-4
     - channel heights from band-1's measured demand (``make channel-demand``: 494, 394, 663, 322 and 309 wires, at 59% to 79% of their tracks), band planned at 0.42 and pixel control at 0.43, gates split in the vertex file alone (217 gates, 1,122 copies), north pins spread over the band's width
     - +1.055 / +0.952 / +0.675
     - 2,982, 111%, 0.3%
   * - band-3
     - band-4 with a fence for each 32-bit component of the vertex file, each as wide as its cells need
     - +0.688 / +0.575 / +0.430
     - 4,023, 115%, 0.7%
   * - band-5
     - band-4 with a placer target density of 0.45
     - +1.085 / +0.969 / +0.577
     - 2,490, 105%, 0.1%
   * - band-6
     - band-4 with a target density of 0.40
     - +1.056 / +0.977 / +0.591
     - 2,428, 107%, 0.1%
   * - band-7
     - band-5 with the pixel control cells padded by a site each side in global placement
     - +1.056 / +0.963 / -2.740
     - 2,990, 107%, 0.3%
   * - band-8
     - band-6 without the gate split
     - +1.097 / +1.001 / -0.858
     - 6,574, 112%, 0.8%
   * - route-11
     - band-6 with the gates grouped by eight bits in the RTL (fetch, input and temporary registers of the vertex file) in place of the split in the flow
     - +1.108 / +0.903 / +0.718
     - 830, 103%, 0.0%
   * - route-12
     - route-11 with at least 30 um of rows above the program RAM, which takes the pixel control region to 0.45
     - +1.350 / +0.975 / +0.185
     - 4,153, 120%, 1.0%
   * - route-13
     - route-12 with a 1.0 ns slew limit
     - +1.287 / +0.988 / +0.057
     - 3,155, 120%, 0.9%
   * - band-9
     - route-12 with the strip east of the program RAM in the pixel control region instead of the band
     - +1.169 / +0.975 / +0.093
     - 1,918, 111%, 0.0%
   * - band-10
     - route-12 with routability-driven global placement
     - stopped in the tree stage: a RAM clock pin had no ungated tree net within 600 um
     - not reached
   * - route-14
     - route-13 with the east strip cut to 60 um, so the pixel control region widens to 1,398 um at 0.407
     - +1.045 / +0.969 / +0.617
     - 1,288, 105%, 0.1%
   * - band-11
     - route-15 with the pixel sequencer fenced under the program RAM
     - +1.191 / +0.879 / -1.916
     - 5,686, 150%, 1.3%
   * - route-15
     - route-14 with the RC table scaled again by route-14's correlation
     - +1.272 / +1.022 / +0.132
     - 3,372, 111%, 0.6%
   * - band-12
     - route-15 with timing-driven global placement
     - +1.354 / +1.090 / -1.946
     - 3,748, 130%, 0.5%
   * - band-13 to band-16
     - route-15's global-route stage with its setup repair's last step (+0.131), a hold margin of 0.01 ns (-0.669), ``-few_cells`` on the hold repair (+0.132) and on the setup repair (+0.285)
     - global route as given
     - 3,353 to 3,581, 111%, 0.6%
   * - route-16
     - route-15 with no hold repair on the global routes
     - +1.272 / +1.022 / +0.324
     - 3,509, 111%, 0.6%
   * - route-17
     - route-16 with ``-few_cells`` on the setup repair
     - +1.272 / +1.022 / +0.679
     - 3,536, 111%, 0.6%
   * - band-17
     - route-17 with ``-few_cells`` on the placement stage's setup repair
     - -0.762 / +0.962 / -0.031
     - 4,315, 115%, 0.7%
   * - route-18
     - route-17 with a strip of 27.6 um at the foot of the pixel control region for bank 3, whose port 0 pins face the region
     - +1.340 / +1.031 / +0.626
     - 1,172, 105%, 0.1%

The split of the gates decided most. Without it (band-8) the overflow came back to 6,574 edges and setup to -0.858 ns. In the flow it added copies of ``sdlclkp`` cells that the equivalence checker could not pair with the RTL (2,078 registers without a partner and no answer within the check's 14-minute budget, also with its options for cloned gates and for gates taken as enables), although sign-off's ``equiv`` and ``rtl`` checks passed on band-1's netlist. The RTL therefore groups the registers of the vertex file by eight bits behind gates of their own (route-11), which gives the same branches and keeps the equivalence proof. The placer's density target and the channel heights took most of the band's overflow away: route-14 has 80 edges over capacity in the band, 814 in the pixel control region and 394 elsewhere, and route-17 has 883, 2,354 and 299. The fences by component (band-3), cell padding (band-7), a fence for the pixel sequencer (band-11), routability-driven (band-10) and timing-driven placement (band-12) were each worse and were dropped.

What is left overflows over the quad table in the pixel control region, where the wires of the first column gap turn into the region (around x 1,000 um, y 2,400 to 2,650 um on route-14), and it moves with small changes of placement: between route-14 and route-15 only the RC table changed, and the edges over capacity went from 1,288 to 3,372. Detailed routing closes them with no violation. The slack after global routing moved the same way until the stage's own repair was mended. Its setup repair ends by sizing every cell together for area, which took 756 cells down and left the routes 0.35 ns under the margin that it had reached (route-15), and its hold repair then added 4,522 buffers. With the sizing kept to failing paths and hold left to the ECO (route-17), the stage ends at +0.679 ns, and the extraction of the detailed route found hold only 0.012 ns short at the fast corner, which the ECO mended.

Route-9 and route-10 (band-6 with the flow's split, at 1.5 and 1.0 ns of slew) and route-11 stopped in the ECO. Its first repeater code put a buffer halfway between a RAM and its loads, so a RAM output over its 0.028 pF limit kept its long wire and got a further buffer each round. On route-11 the 30 faults were the program RAM's port 1 outputs, whose pins face the core's top edge 6 um under it, where no row can take a buffer. The floorplan now keeps 30 um of rows above the program RAM, the repeater for a capacitance fault stands 20 um from the driving pin, and a net gets one repeater at most. Route-12 ended its eight ECO rounds with 30 clock pins over the ECO's 0.22 ns aim, beside two ``clkbuf_16`` leaves, and route-13, its layout at 1.0 ns of slew, closed every electrical limit in two rounds (+0.254 / +0.064 ns). Route-17's ECO ended at +0.766 / +0.096 ns with no electrical fault and 16 clock pins over the 0.22 ns aim.

On route-17, 53 of the 120 nets through the worst gcells at the pixel control region's foot belonged to bank 3 and its slice: bank 3's port 0 pins face the region, and its registers for them had no room there. Route-18 gives bank 3 a strip of 27.6 um at the region's foot, taken from the rows above the program RAM, and its global route has 1,172 edges over capacity. Its ECO ends after two rounds at +0.468 / +0.093 ns with no electrical fault and no clock pin over the aim.

The estimated slack of the 1,000 worst endpoints stays off the extracted slack by more than 3% of the period at some endpoints on all three layouts that route (``make correlation``): 86.1% within and 0.806 ns at most on route-14, 93.9% and 0.813 ns on route-17, 91.6% and 0.894 ns on route-18, with a mean difference of 0.004 ns on the last two. Most of the misses are quad table endpoints whose estimate is optimistic, where the global route still overflows, and the rest are spread over banks and ports. Route-14's correlation put met3's capacitance 17% over the table, so the table was scaled again by its figures, and on route-17 and route-18 every layer is within 4.1%.

The 1.0 ns slew limit cost 3,483 more buffers at placement on one layout (8,774 against 5,291, route-13 against route-12), about 44,000 um2 of cells or 0.8% of the design area with the RAMs.

Not run: the equivalence check on the layouts with the flow's split beyond band-1, and sign-off on route-9 to route-17 (sign-off read band-1's netlist for ``equiv``, ``rtl``, ``structure`` and ``crossings`` alone, and route-14's final layout for ``structure``, ``equiv``, ``crossings``, ``antenna``, ``electrical``, ``slack`` and ``clocks``, which all passed at +0.400 / +0.067 ns but ``crossings``, where the chain of the pclk flops ended in the reset synchronizer, which commit 1cb1fb8 answers, and the electrical row that ``signoff/pending`` still held).
