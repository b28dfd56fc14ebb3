First whole sign-off, on the clock-tree layout (sign-off-1, sign-off-2)
======================================================================

The flow stops before detailed routing, so the whole sign-off was run on the clock-tree DEF of grt-2 (commit cc7b920) with ``signoff run signoff/zomba_srf.toml -D layout=4_cts``. Each run took about 11 to 15 minutes, because every check that needs extracted parasitics stopped at once.

sign-off-1 failed on three things that a routed layout would also have shown:

::

  fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_13_0
  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1]
  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.apb_rdata[14] (pclk) to scan_out[13] (clk)

The lockup latch and the two ignored address bits are listed in the sign-off configuration with their reasons, and so is the path from the last ``pclk`` flop of chain 13 to ``scan_out[13]``, which carries no data in the functional mode. gatesim, equiv, rtl, placement, macros and grid passed, so their pending rows were removed. sign-off-2 repeated the run with ``--record`` (``runs/signoff.csv``):

::

  PASS  structure    7 of 7 items passed, 55 s
  PASS  grid         7 of 7 items passed, 144 s
  PASS  equiv        6 of 6 items passed, 176 s
  PASS  crossings    8 of 8 items passed, 202 s
  PASS  macros       7 of 7 items passed, 206 s
  PASS  placement    4 of 4 items passed, 226 s
  PASS  gatesim      24 of 24 items passed, 771 s
  OPEN  routing      4 of 6 items passed, 105 s
        fail opens: 101548 of 101550 signal nets open
        error rules: the layout holds no routed net; give the database from after detailed routing
  OPEN  slack        0 of 1 items passed, 16 s
        error run: extraction found no routed net
  SIGNOFF OPEN zomba_srf (not signed off): 15 passed; open: routing, antenna, power, ir, drc, lvs, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions

Not judged in either run, because the layout has no wires: setup and hold with extracted parasitics, clock skew and slew, slew, capacitance and fanout, power, IR drop, antennas, DRC and LVS (no GDS). The recorded wire length is therefore 0.
