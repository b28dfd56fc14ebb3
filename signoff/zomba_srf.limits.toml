# zomba_srf: the specification's limits

kind = "block"
kit = "sky130hd"

# ceiling, twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.29]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# east: pixel ALU
[[timing.port]]
name = ["pa_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# north: vertex ALU, fetch and output
[[timing.port]]
name = ["va_*", "vf_*", "vo_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# south: texture unit
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# west: rasterizer and ROP
[[timing.port]]
name = ["rq_*", "rop_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# APB, against pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift at 20 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# sustained workload
[[goal]]
figure = "bench_pixel_issue_pct"
min = 95.0

[[goal]]
figure = "bench_vertex_issue_pct"
min = 95.0

# outline: under 7 mm2 with the RAMs, joined at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7000000.0
