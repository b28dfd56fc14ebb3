RTL freeze
==========

The RTL is frozen again at commit 846f677, after the changes of the fourth routing attempt (``route_3.rst``), with the outline and size below. The first freeze, at commit 6364016 with 76,525 cells and a 6.737 mm2 outline, ended because that RTL did not route at any outline that was tried (``route_2.rst``, ``routing_review.rst``). From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded in this folder with that reason. Coverage is measured in CI (``make check`` runs sign-off's coverage and mutant checks).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - VERTEX_THREADS
     - 3
     - synth-1, place-2
   * - synthesized cells
     - 76,770, of them 32,116 registers
     - route-3
   * - die (width x height)
     - 2926.63 x 3658.29 um, 1.250:1
     - route-3 (floorplan check)
   * - die area
     - 10.706 mm2, over the 7 mm2 limit, which four attempts have missed (``signoff/pending``)
     - route-3, attempt-4
   * - starting utilization outside the RAMs
     - 20.4%
     - route-3 (floorplan check)
   * - line and branch coverage
     - 100% of 1,045 lines and 362 branches
     - bench-5
   * - mutants caught
     - 30 of 30, and 20 of 20 in control logic
     - bench-5

The outline no longer follows from the cell area. It is the smallest 1.25:1 rectangle whose channels stay under 90% of the wire demand that the global route measured, because at 55% starting utilization under 7 mm2 the global route needs 103.7% of the routing capacity (attempt-4) and no arrangement of the RAMs has the tracks there (Specification, Floorplan and Track budget). Four vertex threads gave 87,791 cells in the first synthesis, and three were kept, since the outline is now set by wires rather than cells.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 42dbc0f
     - the texture return port registers load whenever ``tx_ret_ready`` is high, not on the transfer
     - route-3's worst setup path (-0.628 ns) ran from the ``tx_ret_valid`` port to the clock gate of the texture edge's return register, whose clock arrives 2.5 ns before the mean latency that the port's input delay follows (design review row t). The testbench logs are unchanged.
   * - f7998c2, 3431e15
     - the fetch, input and temporary registers of the vertex file have one clock gate for each group of eight bits instead of one for each register (1,768 clock gates in place of 601)
     - route-8's stage margin report after global routing: -2.453 ns against +0.481 ns on the paths from ``va_res_tag`` to the temporaries' gates, whose clock arrived about 1.6 ns before the registers' mean under two buffer levels (design review row ad). Route-11 met the margin at +0.718 ns. The testbench, coverage and mutant checks pass (bench-6), an independent review found the old and new module equal over 200,000 random cycles in two simulators, and the equivalence check proves route-18's netlist equal to the RTL. Synthesis gives 77,899 cells, of them 32,116 registers (sign-off-9).

Known reasons for a later change
--------------------------------

The pixel control's port 0 and port 1 commands reach the bank registers through logic and 2.6 to 3.6 mm of wire (design review row s). If a clock tree built for the new floorplan does not close those paths, registering the commands at the edge of the pixel control region changes the RTL, with the timing report as its reason.
