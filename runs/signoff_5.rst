sign-off-5: the whole sign-off on route-3
=========================================

``signoff run signoff/zomba_srf.toml --record`` on the final layout of route-3 (commit ad752f3, whose flow and RTL are those of route-3), on this machine, in about 45 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    7 of 7 items passed, 49 s
  PASS  bench        16 of 16 items passed, 62 s
  PASS  coverage     3 of 3 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  mutants      2 of 2 items passed, 266 s
  PASS  gatesim      24 of 24 items passed, 302 s
  OPEN  antenna      0 of 1 items passed, 318 s
  PASS  rtl          6 of 6 items passed, 357 s
  PASS  placement    4 of 4 items passed, 687 s
  PASS  power        4 of 4 items passed, 772 s
  FAIL  crossings    6 of 8 items passed, 820 s
  PASS  grid         7 of 7 items passed, 840 s
  PASS  parasitics   3 of 3 items passed, 1029 s
  OPEN  electrical   7 of 19 items passed, 1029 s
  PASS  corners      12 of 12 items passed, 1032 s
  OPEN  slack        42 of 45 items passed, 1033 s
  PASS  macros       7 of 7 items passed, 1036 s
  PASS  ir           2 of 2 items passed, 1036 s
  FAIL  lvs          10 of 11 items passed, 1546 s
  PASS  exceptions   3 of 3 items passed, 1735 s
  PASS  constrained  19 of 19 items passed, 1735 s
  OPEN  clocks       14 of 16 items passed, 1735 s
  PASS  sdc          21 of 21 items passed, 1741 s
  PASS  routing      6 of 6 items passed, 2324 s
  OPEN  drc          3 of 4 items passed, 2593 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL zomba_srf (not signed off): 21 passed; failed: crossings, lvs; open: antenna, drc, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

It is the first whole run on a layout with no router violation. The RTL, testbench, coverage, mutant, netlist, equivalence, placement, routing, grid, power, IR drop, parasitics, macro, corner and constraint checks pass. Power is 287.6 mW at typical (with the RAMs at 5 mW each), and the static IR drop is 0.28% of 1.8 V on VDD and 0.28% on VSS from the met5 pins, both estimates because they rest on the RAMs' typical-only model. Hold is met (+0.051 ns).

Findings and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
     - fix
   * - crossings
     - ``u_pclk_reset.sample_1`` (pclk) to ``scan_out[15]`` has no entry, and the entry for ``u_apb.*`` matches nothing
     - the chain that holds the pclk flops now ends on the pclk reset synchronizer's second stage, not on an APB flop
     - the entry names both (commit 92ae721)
   * - lvs
     - passes; only the pending row of sign-off-4 is left without a fault
     - the 31,177 RAM-edge faults of sign-off-4 came from the router's shorts
     - the row is removed
   * - antenna
     - 38 nets on met4 up to 3% over the ratio (3031.43 against 2952.08)
     - the repair ran only on the global routes, whose wires are shorter than the detailed ones
     - the route stage repairs again on the detailed wires (commit 3c9e75f)
   * - drc
     - one npc.2 fault at (828.08, 2694.29)
     - a clkbuf_1 of the clock tree (``clkbuf_leaf_163_clk``) abuts an and2_0
     - open
   * - slack
     - setup -0.642 ns from ``tx_ret_valid`` to the texture edge's return gate, minimum pulse width -3.465 ns at ss on bank byte mask registers
     - an input that enables a clock gate high in the tree, and leaf clock nets that also drive RAM clock pins up to 1.1 mm away
     - the return registers load on the registered ready (commit 42dbc0f); the clock tree is open (design review row u)
   * - clocks, electrical
     - clock-pin slew up to 2,437.6 ps at tt against 150 ps (484 pins); slew over 1.5 ns at 908 pins at ss, capacitance at 2
     - the same leaf clock nets, and RAM address nets along the channels
     - open (design review row u)
   * - goals
     - die area 10.706 mm2 against 7 mm2
     - the outline is set from measured wire demand (``route_3.rst``)
     - listed in ``signoff/pending``
