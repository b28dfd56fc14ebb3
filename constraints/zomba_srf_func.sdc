set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set port_driver sky130_fd_sc_hd__buf_4

# clocks
create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# east, pixel ALU
set_input_delay {*}$outside -max 3.4 [get_ports {pa_res_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {pa_res_*}]
set_output_delay {*}$outside -max 3.4 [get_ports {pa_op_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {pa_op_*}]

# north, vertex ALU, fetch and output
set_input_delay {*}$outside -max 3.9 [get_ports {va_res_* vf_valid vf_data* vf_reg* vf_last vo_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {va_res_* vf_valid vf_data* vf_reg* vf_last vo_ready}]
set_output_delay {*}$outside -max 3.9 [get_ports {va_op_* vf_ready vo_valid vo_data* vo_reg* vo_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {va_op_* vf_ready vo_valid vo_data* vo_reg* vo_last}]

# south, texture unit
set_input_delay {*}$outside -max 5.0 [get_ports {tx_req_ready tx_ret_valid tx_ret_data* tx_ret_tag*}]
set_input_delay {*}$outside -min 0.0 [get_ports {tx_req_ready tx_ret_valid tx_ret_data* tx_ret_tag*}]
set_output_delay {*}$outside -max 5.0 [get_ports {tx_req_valid tx_req_coord* tx_req_tag* tx_req_sampler* tx_ret_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {tx_req_valid tx_req_coord* tx_req_tag* tx_req_sampler* tx_ret_ready}]

# west, rasterizer and ROP
set_input_delay {*}$outside -max 4.3 [get_ports {rq_valid rq_data* rop_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {rq_valid rq_data* rop_ready}]
set_output_delay {*}$outside -max 4.3 [get_ports {rq_ready rop_valid rop_data* rop_quad*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rq_ready rop_valid rop_data* rop_quad*}]

# scan ports, idle in this mode
set_input_delay {*}$outside -max 3.846 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 3.846 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# APB, against pclk
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 10.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# resets, bounded below
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports presetn]

# rst_n and presetn are asynchronous, and each enters only the reset synchronizer of its own
# domain. One clk period bounds their wires, and no clock launches them, so they get no hold check
set_max_delay 9.615 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# the APB bridge passes its request and acknowledge flags through two-flop synchronizers, and holds
# address, data, direction and read data still from before the request until after the acknowledge.
# One clk period bounds every path between the clocks in both directions, so each held bit settles
# before the synchronized flag selects it. The clocks are unrelated, so no hold check applies
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
