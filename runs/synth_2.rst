Synthesis at three threads (synth-2)
====================================

This run synthesized the RTL at VERTEX_THREADS = 3 after the pixel issue stage was reworked for timing and the drop counters and vertex fetch input were pipelined. It gave 78,524 cells and 5.378 mm2 (1.110 mm2 of standard cells), and met 9.615 ns at ss_100C_1v60 in the synthesis estimate.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - cells
     - estimated WNS (ns)
     - worst group
   * - synth-1
     - 4
     - 87,791
     - -1.52
     - quad table update from the issue slot
   * - pixel rework, before the counter fix
     - 3
     - 78,353
     - -0.14
     - 16-bit drop counter carry chain in ``u_regs``
   * - synth-2
     - 3
     - 78,524
     - 0.00 (met)
     -

The pixel rework carries the issue slot one-hot, takes the head compare when the instruction loads, lands quad-table updates one edge late while eligibility treats them as done, turns quad input into a skid register, and splits the 128-entry lookups into banks chosen last. The paths that the rework touched kept at least +0.78 ns in a run with a tighter report. Synthesis trades slack for area once the clock is met, so a WNS of zero here only means that the clock was met. Its results also moved unchanged paths by up to 0.4 ns between runs.
