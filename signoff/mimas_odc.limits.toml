# Mimas-ODC, the flat block: the specification's targets
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_128x64 = 1.5 # one read every cycle of active video

# One clock, 1.08 GHz in functional mode, 200 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# West: pixel input, the scaler abuts
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.370]

# East: pixel output to the panel transmitter
[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# North: previous-frame and current-frame streams, DMA across the fabric
[[timing.port]]
name = ["prev_*", "cur_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["prev_*", "cur_*"]
load_ff = 10.0

# South (clock, reset, scan) and every port in scan shift: a fifth of the period
[[timing.port]]
name = ["*"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained active video: two pixels every cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# Outline at 50% utilization, 1.5:1 with the long side east-west. Standard cells with taps
# (11,390.5 um2) and the 24 banks (8,667.6 um2) of the routed layout at RTL freeze need a
# 40,116 um2 core, 246.1 by 163.4 um, inside a die of 248.3 by 165.5 um.
[[goal]]
figure = "die_area_um2"
max = 41100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52
