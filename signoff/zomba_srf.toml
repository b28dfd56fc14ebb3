include = "signoff/zomba_srf.limits.toml"
design = "design.json"

# the layout that sign-off reads; a run on an earlier stage passes -D layout=4_cts
[vars]
layout = "6_final"

[files]
synth = "build/zomba_srf/1_synth.v"
def = "build/zomba_srf/$layout.def"
gds = "build/zomba_srf/6_final.gds"

# the run-time LEF carries the antenna gate area of every input pin. The run-time Liberty view is
# the kit's with its slew limits changed alone: every address, mask, data and select input is held
# to 0.5 ns, in place of the 0.04 ns on the address and mask pins that no driver meets (the view's
# tables end at 0.04 ns) and of no limit on the others; the flow reads the same view
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/setup/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/setup/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[mode]]
name = "func"
sdc = ["constraints/zomba_srf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zomba_srf_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 24 chains after global placement"

# resets in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is sampled by the two-flop synchronizer of the clk domain and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn clears the pclk domain at once and is released through the pclk reset synchronizer"

# resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds both resets high while it shifts"

# scan out of the chain that holds the pclk flops
[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the chain that holds the pclk flops ends on one of them, behind its lockup latch; scan_out is read only in shift, where both clocks are the one 20 MHz test clock, and in the functional mode it carries no data"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack", "u_apb.busy", "u_apb.alive"]
reason = "the request flag enters clk through u_apb.u_request_sync, and the acknowledge, busy and alive flags enter pclk through u_apb.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data", "u_apb.response_error", "u_apb.response_data"]
reason = "the request payload is held from the start of an access until the next one and is copied in clk by the gate that the synchronized request opens, and the response is held while the acknowledge is high and is taken in pclk by the gate that the synchronized acknowledge opens"

# inserted and unused parts of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch (dlxtn) ahead of the pclk flops in their chain, inserted by the scan stitch, holds the clk flop's data for half a cycle in shift"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers and words, and the interface takes every access as a whole word, so the two low address bits are not read"
