Clock tree and ECO for sign-off (clock-1 to clock-8)
====================================================

Sign-off-6 met setup and hold on route-4 but failed clock-pin slew (2,156 ps at tt against 150 ps, 492 pins), the spread of port registers about the mean (0.512 ns against 0.5 ns), the minimum pulse width (-2.175 ns on four byte mask registers) and the electrical limits (980 pins over 1.5 ns at ss). Design review row u gives the cause. The tree stage took the RAM clock pins off the clock while the tree was built and then hung each on the nearest ungated register leaf. Most registers beside the RAMs are behind clock gates, so that leaf lay 100 to 1,130 um away, and a ``clkbuf_1`` leaf drove its registers and a RAM pin over a millimetre of wire with about 4 ns of slew at ss.

clock-1 to clock-6 restart from the scan-stitched placement of route-4 (commit 1a4601c) on 8 threads, with the flow changes of each row added to the last, and clock-7 and clock-8 from the detailed route of route-6. clock-5 is the flow of commit 7f1730d with the antenna change of commit 8df23f5. The sign-off columns come from ``signoff run signoff/zomba_srf.toml --only clocks,slack,electrical,antenna`` on each final layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow, final setup / hold (ns)
     - sign-off
   * - clock-1
     - each RAM clock pin on a ``clkbuf_8`` of its own, fed from the ungated tree net nearest in arrival and place; clock drivers upsized where a clock pin is over 0.20 ns (tree) or 0.22 ns (ECO) at ss; scan enable tree repaired with the test controls free
     - +0.004 / +0.057 (one ECO round)
     - not run. 964 clock pins over 0.22 ns on the flow's extraction, 77 slew and 6 capacitance faults, RAM clock arrivals from 3.4 to 6.7 ns about a mean of 5.0 ns
   * - clock-2
     - tree builder limits: sink slew 0.24 ns, leaf aim 0.19 ns, skew 0.45 ns (tree stage only)
     - tree stage: latency 5.24 to 5.56 ns, skew 0.324 ns, 191.5 ps at the worst register
     - not run. Without the leaf aim the builder aimed at 143 ps and built 22 to 28 levels with 6.4 ns of latency
   * - clock-3
     - RAM clock chains: a first buffer at a tap over 100 um away, delay buffers beside the pin until it arrives within 0.1 ns of the registers' mean; ECO in two rounds on fresh extractions
     - 0.000 / +0.022
     - pulse width met; slew over 1.5 ns at 13 pins, capacitance at 1; setup -0.124 ns at 5 clock-gate enables fed from ``va_res_tag``; 30 antenna nets
   * - clock-4
     - antenna diode's gate area dropped from the cell LEF copy; ECO setup margin 0.15 ns, slew and capacitance margins 10%, three rounds, antenna repair after each round's route
     - +0.022 / +0.001
     - electrical and setup met; hold -0.006 ns at ff on 3 scan paths; 1 antenna net (464 against 400 at a RAM address pin)
   * - clock-5
     - repair margins at the stage margins (1.154, 0.769 and 0.481 ns)
     - +0.152 / +0.021; place +1.345, tree +0.948, global route -1.534
     - setup, hold and pulse width met in both modes; antennas clean; slew 1.652 ns at one ECO buffer
   * - clock-6
     - RC table capacitance scaled per layer by route-5's correlation; ECO branch balancing (a buffer ahead of each branch more than 0.35 ns early), upsizing of drivers that repair leaves over a limit, hold to 0.01 ns, up to five rounds
     - +0.152 / +0.096 at the ECO's last extraction, +0.021 / +0.031 at the final stage; place +1.400, tree +1.013, global route -1.966
     - setup, hold, pulse width and electrical limits met; 1 antenna net (870.8 against 400 at bank 2 RAM 1 ``addr1[0]``)
   * - clock-7
     - the routed database of route-6; the ECO's setup repair may buffer, and the port budgets are read again on each extraction and in the final stage
     - -0.355 / +0.091
     - not run
   * - clock-8
     - as clock-7, with repeaters on wires over 1 mm in the ECO's electrical repair and the setup repair's last pass
     - +0.165 / +0.091, no slew or capacitance fault, 8 clock pins over the ECO's 0.22 ns target
     - see the whole sign-off of the final layout

The tree of clock-5 has 16 to 20 levels and 5.42 to 5.78 ns of latency at ss on placement estimates, against 12 to 15 levels and 4.86 to 5.29 ns for the stock limits of route-4. Its 30 RAM clock pins arrive within -0.086 and +0.094 ns of the registers' mean, through 150 chain buffers, and no clock pin is over 0.20 ns at the tree stage, so the upsizing has nothing to do there.

Three findings set the ECO's margins. The sign-off command times each corner alone and takes its port budgets from the register nearest the slow corner's mean arrival, while the flow, with both corners loaded, takes the register nearest both. On clock-3 that put the reference 0.134 ns later at sign-off (5.940 against 5.806 ns), and sign-off's extraction of the final layout took another 0.030 ns from the worst port path. The scan enable tree is constant in both modes, so the timer gave its nets no slew until the test controls were freed; its top nets then came out up to 5% over the limit at sign-off. The kit's cell LEF gives the antenna diode a gate area, which sign-off's view of the cells does not, so the router's own check passed 30 nets that sign-off found over the ratio.

The scaled RC table did not remove the skew that the extraction shows. On clock-6 the pixel control's gated branches still came out up to 0.53 ns early and the vertex file's up to 0.43 ns late on the flow's extraction, so the ECO balances the early branches itself: in four rounds it delayed 31, then 11, then 2 branches and left none more than 0.35 ns before the mean, and it ended with no slew or capacitance fault. route-5 is ``make check`` on commit 7e8fa00, and its figures equal clock-5's.

The trials reused the synthesis of route-4. route-6 (``make check`` on commit 488ae41) synthesized again with the new set-up, gave another netlist and placement, and ended its ECO 0.355 ns short of setup at the clock gates of the vertex temporaries: their enable, decoded from ``va_res_tag``, ran 2.5 mm to four gates and reached them with 1.46 ns of slew, which neither sizing nor the setup repair's buffering mended (clock-7). Repeaters on every wire over 1 mm (clock-8) closed it. clock-6 also showed the final stage 0.13 ns under the ECO's last figure, because the final stage read the constraints, and so chose the register that the port budgets count from, before the parasitics; it now reads them after, as the ECO does on each extraction.

The global route of clock-5 still misses its stage margin. Its worst path runs from ``va_res_valid`` and ``va_res_tag`` to the clock gates of the vertex temporaries, whose enables fan out over the width of the vertex file and whose clock arrives about 1.6 ns before the registers' mean because the gated branches below them are deep. On the global routes that net detours (0.617 pF at 1.69 ns of slew); after detailed routing the same paths meet setup.

Not checked on these runs: the clocks group (port-register spread and clock-pin slew at tt) had not finished on clock-3 to clock-5 when the flow moved on, so it is judged on the whole sign-off of the final layout.
