First whole sign-off on a routed layout (sign-off-3)
===================================================

sign-off-3 is ``signoff run signoff/zomba_srf.toml --record`` on the final layout of route-1 (commit ca472a2): the DEF and GDS after detailed routing, the ECO and fill, in both modes (``func``, ``shift``) at ss, tt and ff. It took 46 minutes, of which DRC took the last 24, beside layout runs of 4 threads.

::

  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  bench        16 of 16 items passed, 55 s
  PASS  coverage     3 of 3 items passed, 59 s
  PASS  grid         7 of 7 items passed, 76 s
  PASS  placement    4 of 4 items passed, 123 s
  PASS  macros       7 of 7 items passed, 123 s
  PASS  crossings    8 of 8 items passed, 161 s
  PASS  equiv        6 of 6 items passed, 183 s
  OPEN  antenna      0 of 1 items passed, 254 s
        fail nets: 3639 nets break an antenna rule: apb_addr[13] on met4 at hold19217/A (ratio 2126.10, at most 400.00), ...
  PASS  mutants      2 of 2 items passed, 313 s
  OPEN  electrical   10 of 19 items passed, 354 s
        fail slew/func/ss_100C_1v60: 746 pins over; worst _062814_/C 4.362 ns (at most 1.5), ...
        fail capacitance/func/ss_100C_1v60: 11 pins over; worst load_slew21850/X 437.5 fF (at most 353.4), ...
        fail port_buffers: 368 ports meet logic with no buffer or pad between: apb_enable, apb_ready, apb_sel, apb_slverr, pa_op_data[0] and 363 more
  OPEN  slack        34 of 48 items passed, 357 s
        fail recovery/func/ss_100C_1v60: -0.14399 ns (at least 0), u_clk_reset.g_sync.reset_flop_n$_DFF_P_/Q to u_vertex.u_vertex_seq.export_valid$_DFF_PP0_/RESET_B
        fail setup/func/ss_100C_1v60: -0.52545 ns (at least 0), va_res_data[84] to u_vertex.u_vertex_regs.g_temp_thread[0].g_temp[2].g_component[2].value[20]$_DFF_P_/D; 78 of 68248 endpoints miss
        fail hold/func/tt_025C_1v80: -0.080623 ns (at least 0), u_pixel.u_write_arb.g_entry[0].entry_data[32]$_DFF_P_/Q to u_pixel.u_operand_path.beat_data[8]$_DFF_P_/SCD; 30 of 68158 endpoints miss
        fail hold/shift/ss_100C_1v60: -4.7592 ns (at least 0), u_apb.request_address[5]$_DFF_P_/Q to u_apb.host_address[5]$_DFF_P_/D; 53 of 68213 endpoints miss
        fail output_hold/shift/ss_100C_1v60: -2.0095 ns (at least 0), u_apb.apb_rdata[0]$_DFF_P_/Q to scan_out[13]
        fail removal/shift/ss_100C_1v60: -0.59619 ns (at least 0), presetn to u_pclk_reset.sample_0$_DFF_PN0_/RESET_B
  PASS  gatesim      24 of 24 items passed, 376 s
  PASS  rtl          6 of 6 items passed, 393 s
  OPEN  routing      4 of 21 items passed, 852 s
        fail rules/Cut_Short/via: 3010 ...
        fail rules/Metal_Spacing/met3: 11200 ...
  OPEN  clocks       14 of 16 items passed, 1054 s
        fail slew/func/tt_025C_1v80: 223.86 ps (at most 150), u_pixel.u_operand_path.stage[3]$_DFF_PP0_/CLK; 2564 of 32468 pins over
  OPEN  lvs          8 of 10 items passed, 1154 s
        fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 31175 faults at the macro's edge: a wire touches its inner met3 at (1366.05, 351.50), ...
        fail shorts: 272 shorts: ...
  OPEN  drc          3 of 17 items passed, 2594 s
        fail rule/m3.2: 33993 of 'm3.2 : min. m3 spacing : 0.3um' ...
        fail rule/m1.2: 27662 of 'm1.2 : min. m1 spacing : 0.14um' ...
  SIGNOFF FAIL zomba_srf (not signed off): 15 passed; failed: power, ir, corners, parasitics, sdc, constrained,
    exceptions; open: routing, antenna, drc, lvs, slack, clocks, electrical

The seven failed checks failed only because their pending rows, written for the unrouted layout of sign-off-1, no longer matched a miss: power, IR drop, corners, parasitics, SDC, constrained and exceptions pass on the routed layout, and their rows were removed. The recorded figures (``runs/signoff.csv``) give 298.7 mW and 11.9 m of wire.

Diagnosis
---------

Routing, DRC, LVS and antennas follow from the router's shorts (``route_1.rst``), and so do most slew and capacitance misses, since a detoured or shorted net is extracted long. The functional setup miss is the vertex result input ``va_res_data``, which reaches the temporaries of every thread directly. The functional hold misses are on scan paths between neighbouring flops of the write-back queue and the operand beat registers, which the flow's own extraction put above zero.

Three groups of misses came from the flow and the constraints, not from routing, and were fixed for the next run:

- In ``shift`` the timer checks hold on the functional inputs of the scan flops even with ``scan_en`` high, so the APB crossings from ``pclk`` to ``clk`` failed by 4.76 ns (the ``clk`` tree is about 4.5 ns longer). No chain passes from a ``pclk`` flop to a ``clk`` flop, so the shift constraints now bound those paths as the functional ones do, and the floorplan check gained a rule (``chain_clocks``) that fails when a chain changes clock without a lockup latch or returns to a clock that it left.
- The chain that holds the ``pclk`` flops ends on one of them, so ``scan_out[13]`` is launched by ``pclk``; the shift constraints now time it against ``pclk``. The resets, which the tester holds high while it shifts, get the same bound as in ``func`` and no removal check.
- No port had a buffer of its own. The detailed placement stage now buffers every input and output port.

Not run: nothing was left out; ``rebuilt``, ``frozen``, ``levels`` and ``faults`` are not applicable to this configuration.
