Placement to global route after the RTL fixes (flow-2)
======================================================

This run repeated synth-2 to grt-1 on commit fbdb1e9, which adds the late credit return of the vertex output (the worst path of grt-1), the restart of the resequencing pointers and drop counters, and the tighter texture return path. Synthesis gave 78,687 cells and met 9.615 ns. The whole chain from synthesis to global route took 3 min 10 s on 6 to 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - grt-1 setup / hold at ss (ns)
     - flow-2 setup / hold at ss (ns)
   * - placement (ideal clocks)
     - +0.271 / not timed
     - +0.153 / not timed
   * - clock tree
     - -0.323 / +0.189
     - +0.216 / met (TNS 0)
   * - global route
     - -1.55 / -0.397
     - -1.136 / -0.179

The clock tree now meets setup and hold, so the vo_ready fix removed the only failing path at that stage. It still misses the specification's stage margin (8% of the period, +0.77 ns), and its hold skew reaches 0.55 ns. The global route is unchanged in kind:

::

  Layer         Resource        Demand        Usage (%)
  met1            341684        570376          166.93%
  met2            392306        534182          136.16%
  met3            423540        545900          128.89%
  met4            393872        373504           94.83%
  Total          1551402       2023962          130.46%

so the flow stops before detailed routing, as in grt-1. Timing on these routes rests on overflowing wires and is not a closure figure.
