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

The block does not route at this outline (``route_1.rst``, ``route_2.rst``). Design review rows d to g asked for the operand and texture datapaths to be sliced by bank, and a trial of that RTL (w18 to w20) raised the global route demand from 115.3% to 117.1% and more, because the quad table and sequencer fill the middle channel and banks 1 and 2 have no channel of their own for their slices. The expected next RTL change therefore follows a new review of the plan: a floorplan that gives the slices their own channels, or a smaller quad table. It falls under the rule above, with the congestion of route-2 and the trial as its reason. The cell count may then move, and the outline is kept unless the 55% utilization gives another.
