include = "signoff/bfr.limits.toml"
design = "design.json"

[files]
synth = "build/bfr/synth/bfr_top.v"
def = "build/bfr/final/bfr_top.def"
gds = "build/bfr/final/bfr_top.gds"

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
