include = "signoff/bfr.limits.toml"
name = "bfr-eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/bfr/synth/bfr_top.v"
def = "build/eco2/final/bfr_top.def"
gds = "build/eco2/final/bfr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfr_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/src/tb/models/fakeram_256x64.sv"]

[[extra_bench]]
top = "bfr_report_delay_tb"
files = ["build/eco2/src/tb/models/fakeram7_128x64.sv", "build/eco2/src/tb/models/fakeram_256x64.sv", "build/eco2/src/tb_extra/bfr_report_delay_tb.sv"]
plusargs = ["+reg_phase=0", "+reg_phase=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_ingress.u_fifo.rd_ack", "u_fb_ingress.u_fifo.rd_gray", "u_fb_ingress.u_fifo.wr_gray", "u_fb_ingress.u_fifo.wr_state[2]"]
reason = "Gray pointers of the feedback FIFO and the request and acknowledge of its reset handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fb_ingress.u_fifo.g_entry[*].beat"]
to = ["u_fb_ingress.u_fifo.rd_data"]
reason = "FIFO words, read only once the write pointer that covers them has passed its synchronizer"

[[allow]]
what = "constant_output"
names = ["axil_rresp"]
reason = "the register port answers every read with OKAY, as the interface gives it"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb[0]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "byte-address bits 1:0 and the write strobes are ignored by the interface (full-word writes), and no register field above bit 5 is writable"

[[rebuilt]]
committed = "views/eco2/bfr_top.lef"
built = "build/eco2/views/bfr_top.lef"

[[rebuilt]]
committed = "views/eco2/bfr_top_*.lib"
built = "build/eco2/views/bfr_top_*.lib"

# release 1.2's routed layout is kept but for the metal and via layers below M6
[frozen]
start = "build/bfr/final/bfr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g1_3_flop", "spare_g2_5_flop", "spare_g0_4_flop", "spare_g0_3_flop"]
reason = "the four spare flip-flops that hold the stored slot become new sinks of the clock tree, each on the leaf nearest it of the ungated core_clk branch (pending slot) or of reg_clk (STORED_SLOT), as the patched RTL gives them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# power and static drop within 1% of release 1.2's (58.868 mW and 1.3196%, run 021)
[[goal]]
figure = "power_mw"
min = 58.28
max = 59.46

[[goal]]
figure = "ir_drop_pct"
min = 1.306
max = 1.333
