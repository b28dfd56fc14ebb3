First full synthesis (synth-1)
==============================

The first synthesis of the whole RTL at VERTEX_THREADS = 4 gave 87,791 cells and 5.497 mm2, of which the 15 RAMs take 4.268 mm2, so the standard cells take 1.229 mm2 before scan. The estimated setup slack at ss_100C_1v60 was -1.52 ns (TNS -62.9 ns).

Every failing endpoint but one lay in the pixel half, on paths from the issue register's slot number to the quad table's per-slot state.

::

  Endpoint u_pixel.u_quad_table.export_next[94]$_DFFE_PP0P_/D, slack -1.5223
  Startpoint u_pixel.u_pixel_seq.instr_slot[2]$_DFFE_PP_/CLK, rising edge of clk
      1.8784     1.8784 v    132 ...  instr_slot[2] ... (sky130_fd_sc_hd__edfxtp_1)
  ...
              10.5457   arrival at u_pixel.u_quad_table.export_next[94]

The slot register drives 132 loads, and the path then runs through the head compare, the issue hold, the issue decision and a 7-to-128 decode before the table update. The other failure was ``vf_valid`` into the vertex allocation logic and back to ``vf_ready`` (-0.79 ns), an input port meeting logic wider than its valid/ready pair.

.. list-table::
   :header-rows: 1

   * - group (endpoint from startpoint)
     - worst slack (ns)
     - endpoints
   * - quad table ``export_next`` from ``instr_slot``
     - -1.52
     - 84
   * - quad table ``state`` from ``instr_slot``
     - -1.07
     - 196
   * - ``vf_ready`` from ``vf_valid``
     - -0.79
     - 1
   * - quad table ``quad_count`` from ``rq_valid``
     - -0.56
     - 3

The fixes that followed were a two-entry input buffer on vertex fetch, so that ``vf_ready`` is fed only by the buffer's fill, and a rework of the pixel issue stage's table update (see the record of the pixel timing run). The same run put the standard-cell area at 1.456 mm2 once every flop is swapped for its scan twin, which decided the thread count (see the record of the first placement).
