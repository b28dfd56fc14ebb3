RTL freeze
==========

The RTL is frozen at its last change, commit 6364016, with the outline and size below. From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded in this folder with that reason. Coverage is measured in CI (``make check`` runs sign-off's coverage and mutant checks).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - VERTEX_THREADS
     - 3
     - synth-1, place-2
   * - synthesized cells
     - 76,525
     - sign-off-4 (``synth_cells``)
   * - die (width x height)
     - 2321.16 x 2902.24 um, 1.250:1
     - route-2 (floorplan check)
   * - die area
     - 6.737 mm2, under the 7 mm2 limit
     - route-2
   * - starting utilization outside the RAMs
     - 54.9%
     - route-2 (floorplan check)
   * - line and branch coverage
     - 100% of 1,162 lines and 357 branches
     - sign-off-4
   * - mutants caught
     - 30 of 30, and 20 of 20 in control logic
     - bench-4, sign-off-4

The outline follows from the cell area at 55% starting utilization of the area outside the RAMs and the keep-out (Specification, Floorplan). Four vertex threads gave 87,791 cells, which needed 7.04 mm2 at that utilization, so three threads were taken (synth-1, synth-2).

Known reasons for a later change
--------------------------------

The block does not route at this outline (``route_1.rst``, ``route_2.rst``), and a review of the floorplan found no floorplan inside the specification's outline and layer targets that has the tracks for the data flow (Design review, rows j to l, and ``routing_review.rst``). The expected next RTL change is the slicing of the operand, texture and write-back datapaths by bank and a rework of the quad table's structure (rows d to g, m and n); decoding the slot selects at each slot alone did not relieve the table (w30, w31). A trial of the slices alone raised demand at this outline (w18 to w20) and lowered it to 80.5% at 7.58 mm2 (w24), still with overflow, so that change waits for a change of the targets. It falls under the rule above, with the congestion of route-2, the review and the trials as its reason. The cell count may then move, and the outline follows the changed targets.
