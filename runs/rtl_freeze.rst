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

Known reasons for a later change
--------------------------------

The setup slack of route-3 is not met (``route_3.rst``): the worst path runs from the ``tx_ret_valid`` port to the clock gate of the texture edge's return register, whose clock arrives 2.5 ns before the mean latency that the port's input delay follows. A fix in the clock tree is expected first. If the path stays, registering the enable of that gate would change the RTL, with the timing report as its reason.
