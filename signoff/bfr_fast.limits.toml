# Courante-BFR resampler, faster speed grade: the single-radio block at 1.28 GHz in its outline, limits from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 standard-cell instances
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM supply current for the static IR-drop analysis
[power]
macro_mw = { fakeram7_128x64 = 2.5, fakeram_256x64 = 4.0 }

[timing]
# longest bound on a crossing from or to the MAC clock domain
max_delay_ns = 0.78

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.78125
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.5625
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 1.5625
uncertainty_ns = [0.008, 0.027]

# scan shift mode, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# MAC feedback stream, west edge, MAC across the die
[[timing.port]]
name = "fb_axis_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

# precoder stream, east edge, adjacent block
[[timing.port]]
name = "pc_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# register port, south edge
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# resets, clock enable and interrupt: half of their own clock's period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput: cycles per 80 MHz segment, scaled to four butterfly units
[[goal]]
figure = "segment_cycles_at_4_units"
value = "bench_segment_cycles * bench_butterfly_units / 4"
max = 16000

# butterfly units: accepted range
[[goal]]
figure = "bench_butterfly_units"
min = 2
max = 6

# the single-radio block's outline, 216.00 x 143.64 um, kept so that the faster grade is a drop-in
[[goal]]
figure = "die_area_um2"
min = 31020
max = 31030
