RAM clock chains (route-19)
===========================

On route-18 each of the 30 RAM clock pins hung on a chain of ``clkbuf_8`` buffers, 155 in all, with up to nine in one chain. The tree stage's log showed the cause: each chain took the nearest ungated tree net, which arrived 3.2 to 4.8 ns against a register mean of 5.22 ns, and planned 0.4 ns for every buffer, where only the buffer on the tap takes that long (0.23 to 0.47 ns) and each further ``clkbuf_8`` takes about 0.2 ns. Chains on weak tree nets (one ``clkbuf_1`` and one ``clkbuf_2`` net in series) also made about 2,700 registers below those nets up to 0.29 ns later.

Route-19 (commit a3445fb) takes, for each pin, the tree net within 600 um that needs the fewest buffers, and of those the nearest. A tap must be driven by a clock cell of size 4 or more and feeds one chain. The chain is a ``clkbuf_8`` at a far tap, ``clkbuf_2`` delay buffers and a ``clkbuf_4`` beside the pin, planned with 0.4 ns for the buffer on the tap, 0.2 ns for each further one and 0.5 ns per mm of head wire. Route-19 ran from route-18's placement, so the two differ only from the tree stage on.

.. list-table::
   :header-rows: 1

   * - figure
     - route-18
     - route-19
   * - RAM chain buffers
     - 155 ``clkbuf_8``, 2,133 um2
     - 136 (25 ``clkbuf_8``, 81 ``clkbuf_2``, 30 ``clkbuf_4``), 974 um2
   * - clock buffers and inverters on clock nets, final layout
     - 4,970
     - 4,951
   * - tree stage, ``clk`` at ss: earliest / mean / latest register, spread
     - 5.069 / 5.228 / 5.553 ns, 0.484 ns
     - 5.069 / 5.225 / 5.352 ns, 0.284 ns
   * - RAM clock pins against the registers' mean, final extraction at ss
     - -0.339 to +0.087 ns
     - -0.270 to +0.103 ns
   * - worst clock-pin slew at ss, final extraction
     - 0.216 ns (a register), RAM pins 0.100 ns
     - 0.219 ns (a register), RAM pins 0.134 ns
   * - setup after the tree / global route / final, in the flow
     - +1.031 / +0.626 / +0.468 ns
     - +0.981 / +0.617 / +0.441 ns
   * - hold buffers added by the tree stage / global route / ECO
     - 2,345 / 74 / 3,629
     - 2,176 / 43 / 4,581
   * - sign-off's power at tt on the workload (chains; hold cells)
     - 304.8 mW (1.86 mW; 0.92 mW), sign-off-9
     - 304.5 mW (1.36 mW; 1.14 mW), ``--only power``
   * - sign-off's clock checks
     - clock-pin slew 137.6 ps at tt, port registers within 0.278 ns of the mean at ss (sign-off-9)
     - pass (``--only slack,electrical,clocks,crossings``: setup +0.452 ns, hold +0.085 ns)

The chains cost less than half the area and 0.5 mW less power, and the tree stage's spread fell by 0.2 ns. The ECO then added 752 more hold buffers, which took back 0.22 mW, so sign-off's power fell by 0.3 mW only. The likely cause is that the old early taps had delayed about 150 registers of the pixel ALU outputs and the slices by 50 to 85 ps at the fast corner, which had given their paths hold slack; this was not proved. On route-20, the release layout with the same chains, sign-off measured 136.4 ps of clock-pin slew at tt, port registers within 0.315 ns of the mean at ss and 304.7 mW (sign-off-10).

Not done: the chains are planned on placement estimates and nothing balances the RAM pins again after routing, so they drift to -0.27 / +0.10 ns of the mean, as the old chains did. A trial that priced head wire at one buffer per 60 um saved about 0.15 mW more at the tree stage but took 159 buffers and all eight delay rounds, and was not taken.
