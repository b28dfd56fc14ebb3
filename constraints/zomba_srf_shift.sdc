set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set port_driver sky130_fd_sc_hd__buf_4
set period 50.0
set budget [expr {0.4 * $period}]

# clocks, both driven by the tester at 20 MHz
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift with both reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation, wider on the RAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]

# the design-wide slew limit is 1.0 ns, about a tenth of the clk period, against the cell library's
# 1.5 ns. On one layout it took 3,483 more buffers at placement than 1.5 ns (route-13 against
# route-12), and the ECO then closed every limit in two rounds. At 0.5 ns an earlier repair added
# 25,540 buffers and left the channels too full to route. The RAM inputs are held to 0.5 ns
# by the run-time RAM view, which the flow and sign-off read in both modes, since the timer takes
# no slew limit on a macro's pin from an SDC (Specification, Timing margins)
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# the chain that holds the pclk flops ends on one of them, so its scan output is launched by
# pclk and timed against pclk. The other scan outputs follow clk
set pclk_scan_outputs {}
foreach pin [get_fanout -from [all_registers -clock pclk -output_pins] -endpoints_only -flat] {
  if {[string match scan_out* [get_full_name $pin]]} {
    lappend pclk_scan_outputs [get_full_name $pin]
  }
}
set clk_scan_outputs {}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ni $pclk_scan_outputs} {
    lappend clk_scan_outputs [get_full_name $port]
  }
}

# every port but APB against clk
set clk_inputs [get_ports {rst_n scan_in* rq_valid rq_data* rop_ready pa_res_* tx_req_ready tx_ret_valid tx_ret_data* tx_ret_tag* va_res_* vf_valid vf_data* vf_reg* vf_last vo_ready}]
set clk_outputs [get_ports [concat $clk_scan_outputs {rq_ready rop_valid rop_data* rop_quad* pa_op_* tx_req_valid tx_req_coord* tx_req_tag* tx_req_sampler* tx_ret_ready va_op_* vf_ready vo_valid vo_data* vo_reg* vo_last}]]
set_input_delay {*}$outside -max $budget $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $budget $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# APB and its reset against pclk
set pclk_inputs [get_ports {presetn apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set pclk_outputs [get_ports [concat $pclk_scan_outputs {apb_rdata* apb_ready apb_slverr}]]
set_input_delay {*}$apb_outside -max $budget $pclk_inputs
set_input_delay {*}$apb_outside -min 0.0 $pclk_inputs
set_output_delay {*}$apb_outside -max $budget $pclk_outputs
set_output_delay {*}$apb_outside -min 0.0 $pclk_outputs

# the tester holds both resets high while it shifts, and test_mode takes each straight to the
# reset pins of its domain. One shift period bounds their wires, and no clock launches them, so
# they get no hold or removal check
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# with scan_en high every scan flop takes its scan input, and no chain passes from a pclk flop to
# a clk flop (the floorplan check's chain_clocks rule holds the stitch to that), so the paths from
# pclk to clk end only on functional inputs that shift does not capture. One shift period still
# bounds them. Paths from clk to pclk keep their hold check, as the chains cross there behind a
# lockup latch
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
