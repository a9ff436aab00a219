include = "signoff/bfr.limits.toml"
name = "bfr-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/bfr/synth/bfr_top.v"
def = "build/eco1/final/bfr_top.def"
gds = "build/eco1/final/bfr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfr_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.sv"]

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
committed = "views/eco1/bfr_top.lef"
built = "build/eco1/views/bfr_top.lef"

[[rebuilt]]
committed = "views/eco1/bfr_top_*.lib"
built = "build/eco1/views/bfr_top_*.lib"

# release 1.0's routed layout is kept except where the ECO had to change it
[frozen]
start = "build/bfr/final/bfr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.ctrl[3]$_SDFF_PP0_", "u_regs.irq_report$_SDFF_PP0_", "u_regs.pending_profile_stored$_DFF_P_"]
reason = "the ECO's three new flip-flops are new sinks of the clock leaves of their neighbours in the register block, and the fill and decap of the region eco1_report_irq beside the register block were removed for the new cells and placed again after routing"

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed_or_resized"
value = "cells_removed + cells_resized"
max = 20
