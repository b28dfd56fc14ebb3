Whole sign-off of route-2 (sign-off-4)
======================================

sign-off-4 is ``signoff run signoff/zomba_srf.toml --record`` on the final layout of route-2 (commit 9cfc573, the constraints of d9bfa77 and the port buffers of 110eb1d), in both modes at ss, tt and ff. It took 52 minutes, of which DRC took the last 26. Every miss is on the pending list, so the run ends SIGNOFF OPEN with 22 checks passed (15 in sign-off-3).

::

  PASS  bench        16 of 16 items passed, 83 s
  PASS  coverage     3 of 3 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 245 s
  OPEN  antenna      0 of 1 items passed, 312 s
        fail nets: 3429 nets break an antenna rule: pa_res_valid on met3 at input376/A (ratio 1261.99, at most 400.00), ...
  PASS  parasitics   3 of 3 items passed, 470 s
  OPEN  electrical   9 of 19 items passed, 472 s
        fail slew/func/ss_100C_1v60: 732 pins over; worst _062814_/C 3.954 ns (at most 1.5), _062816_/B 3.952 ns (at most 1.5)
        fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_pixel.u_bank_2.u_ram_0.u_macro/dout0[12] 27.93 fF (at most 27.56)
  PASS  gatesim      24 of 24 items passed, 473 s
  PASS  corners      12 of 12 items passed, 479 s
  OPEN  slack        36 of 45 items passed, 482 s
        fail recovery/func/ss_100C_1v60: -0.042608 ns (at least 0), u_clk_reset.g_sync.reset_flop_n$_DFF_P_/Q to u_pixel.u_operand_path.stage[3]$_DFF_PP0_/RESET_B
        fail output_setup/func/ss_100C_1v60: -0.02279 ns (at least 0), u_pixel.u_rop_out.u_export_buffer.out_data[127]$_DFF_P_/Q to rop_data[127]
        fail setup/func/ss_100C_1v60: -0.43333 ns (at least 0), u_pixel.u_quad_in.alloc_valid$_DFF_PP0_/Q to u_pixel.u_quad_table.g_slot[126].u_header_gate.u_cell/GATE; 57 of 68246 endpoints miss
        fail hold/func/ss_100C_1v60: -0.046623 ns (at least 0), pa_res_data[172] to u_pixel.u_operand_path.beat_data[172]$_DFF_P_/D; 9 of 68158 endpoints miss
        fail hold/func/ff_n40C_1v95: -0.073323 ns (at least 0), u_pixel.u_bank_2.port0_read_data[50]$_DFF_P_/Q to u_pixel.u_write_arb.g_entry[3].entry_data[284]$_DFF_P_/SCD; 146 of 68158 endpoints miss
  PASS  power        4 of 4 items passed, 769 s
  PASS  ir           2 of 2 items passed, 935 s
  OPEN  routing      4 of 19 items passed, 1158 s
        fail rules/Cut_Short/via: 3030 ...
        fail rules/Metal_Spacing/met3: 10439 ...
  OPEN  clocks       13 of 16 items passed, 1339 s
        fail port_skew/func/ss_100C_1v60/clk: 0.6872 ns (at most 0.5), u_pixel.u_operand_path.result_check_dst[0]$_DFF_P_/CLK at 6.469, mean 5.782; 52 of 7630 port registers over
        fail slew/func/tt_025C_1v80: 189.28 ps (at most 150), u_pixel.u_operand_path.stage[3]$_DFF_PP0_/CLK; 2300 of 32468 pins over
  PASS  constrained  19 of 19 items passed, 1339 s
  PASS  sdc          21 of 21 items passed, 1341 s
  OPEN  lvs          8 of 10 items passed, 1572 s
        fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 31177 faults at the macro's edge: a wire touches its inner met3 at (1390.53, 358.27), ...
        fail shorts: 258 shorts: ...
  OPEN  drc          3 of 17 items passed, 3117 s
        fail rule/m3.2: 31985 of 'm3.2 : min. m3 spacing : 0.3um' ...
  SIGNOFF OPEN zomba_srf (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

Recorded figures: 302.5 mW, static IR drop 0.295% on VDD and 0.292% on VSS (fed over the 212 met5 pin shapes of each rail), 11.85 m of wire, 100% of 1,162 lines and 357 branches covered.

Against sign-off-3
------------------

The shift-mode misses of sign-off-3 are gone: shift now shows only the hold misses that ``func`` has too. The port buffers passed, and setup improved from -0.525 to -0.433 ns. Clock-pin slew improved from 224 to 189 ps at tt, but the port-register rule now fails by 0.19 ns, as the tree of route-2 has 0.42 ns of skew at ss against 0.35 ns.

Diagnosis
---------

The worst setup path runs from the quad input's allocation flag to the clock gates of the quad table entries, and the functional hold misses are scan paths between neighbouring flops, 0.07 ns short at ff where the flow's own extraction of the same layout gives +0.015 ns. Both sit on nets that the router detoured or shorted, as do the slew and capacitance misses and the late clock pins. The LVS faults at the RAM edges could not be told apart from the router's shorts on this layout. None of these is taken further before the routing rework (``route_2.rst``, ``signoff/pending``).

Not run: nothing was left out; ``rebuilt``, ``frozen``, ``levels`` and ``faults`` are not applicable to this configuration.
