include = "signoff/bfr_tri.limits.toml"
name = "bfr-tri"
design = "design.json"

[files]
synth = "build/bfr/synth/bfr_top.v"
def = "build/bfr-tri/final/bfr_top.def"
gds = "build/bfr-tri/final/bfr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfr_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[extra_bench]]
top = "bfr_report_delay_tb"
files = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x64.sv", "tb_extra/bfr_report_delay_tb.sv"]
plusargs = ["+reg_phase=0", "+reg_phase=1"]

[[extra_bench]]
top = "bfr_axil_order_tb"
files = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x64.sv", "tb_extra/bfr_axil_order_tb.sv"]
plusargs = ["+order=aw_first", "+order=w_first", "+order=together", "+order=aw_first +gap=1 +reg_phase=1", "+order=w_first +gap=1 +reg_phase=1", "+order=together +reg_phase=1"]

[[extra_bench]]
top = "bfr_discard_reset_tb"
files = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x64.sv", "tb_extra/bfr_discard_reset_tb.sv"]
plusargs = ["+case=keep", "+case=header", "+case=twice", "+case=keep +reg_phase=1 +mac_start_ns=2.9", "+case=header +reg_phase=1 +mac_start_ns=3.1", "+case=twice +reg_phase=1 +mac_start_ns=2.6"]

[[extra_bench]]
top = "bfr_powerup_tb"
files = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x64.sv", "tb_extra/bfr_powerup_tb.sv"]
plusargs = ["+verilator+rand+reset+2 +verilator+seed+6 +mac_phase_ps=195", "+verilator+rand+reset+2 +verilator+seed+24 +mac_phase_ps=0", "+verilator+rand+reset+2 +verilator+seed+26 +mac_phase_ps=488", "+verilator+rand+reset+2 +verilator+seed+31 +mac_phase_ps=1074", "+verilator+rand+reset+2 +verilator+seed+34 +mac_phase_ps=878", "+verilator+rand+reset+2 +verilator+seed+41 +mac_phase_ps=390", "+verilator+rand+reset+2 +verilator+seed+46 +mac_phase_ps=1367", "+verilator+rand+reset+2 +verilator+seed+53 +mac_phase_ps=585 +reg_phase=1", "+verilator+rand+reset+2 +verilator+seed+63 +mac_phase_ps=1171 +reg_phase=1", "+verilator+rand+reset+2 +verilator+seed+79 +mac_phase_ps=292 +reg_phase=1", "+verilator+rand+reset+2 +verilator+seed+3 +mac_phase_ps=0 +reg_phase=1", "+verilator+rand+reset+2 +verilator+seed+35 +mac_phase_ps=1269 +reg_phase=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_ingress.u_fifo.rd_ack", "u_fb_ingress.u_fifo.rd_gray", "u_fb_ingress.u_fifo.wr_gray", "u_fb_ingress.u_fifo.wr_state[2]", "u_reset_ctrl.mac_rst_stage1_n"]
reason = "Gray pointers of the feedback FIFO, the request and acknowledge of its reset handshake, and the MAC reset into the core domain, each through a two-stage synchronizer"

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
committed = "views/bfr-tri/bfr_top.lef"
built = "build/bfr-tri/views/bfr_top.lef"

[[rebuilt]]
committed = "views/bfr-tri/bfr_top_*.lib"
built = "build/bfr-tri/views/bfr_top_*.lib"

[[goal]]
figure = "power_mw"
max = 64

# the outline fixed after the first placement and its static IR drop, 159.30 um square
[[goal]]
figure = "die_area_um2"
min = 25376.48
max = 25376.50
