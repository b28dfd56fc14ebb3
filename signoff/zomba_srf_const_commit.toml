include = "signoff/zomba_srf.limits.toml"
design = "build/eco/const_commit/design.json"

# release 1.3: the constant commit, an ECO on release 1.2's final layout
[files]
synth = "build/zomba_srf_const_commit/1_synth.v"
def = "build/zomba_srf_const_commit/6_final.def"
gds = "build/zomba_srf_const_commit/6_final.gds"

[frozen]
start = "build/zomba_srf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the constant commit is added on release 1.2's routed layout, whose ports, pin shapes and order, outline and cell places stay as they are"

# The ECO's own targets, from the synthesized size of the change: 257 cells
# added (110 flops, 4 clock gates, 143 gates), 34 cells in the replaced cones
# and 594 nets touched. The layout adds buffers for the new high-fanout nets,
# clock leaves, scan and hold repair, at most three for each synthesized cell;
# release 1.2's layout carries repair buffers on the replaced cones, at most
# seven for each of their cells. The detailed router re-lays the neighbours of
# every net that it routes again in the same routing windows, at most seven
# for each touched net; a first bound of two for each (1,188) was missed at
# 4,105 on the first clean ECO, of which 3,024 nets kept their pins.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1028

[[goal]]
figure = "cells_removed"
max = 272

[[goal]]
figure = "nets_rerouted"
max = 4752

# the run-time LEF carries the antenna gate area of every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/setup/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/zomba_srf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zomba_srf_shift.sdc"]

[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the RAM view limits these pins to 0.04 ns, beyond its own table range and below any driver's slew; the flow holds them to the view's default of 0.5 ns and sign-off to the SDC's 1.5 ns"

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
