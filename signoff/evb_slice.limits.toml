# evb_slice: limits of the specification

kind = "block"
kit = "sky130hd"

# planned at about 37,000 cells, measured at 48,885 in the first synthesis at
# the smallest EVENTS; the ceiling stays at twice the plan
cells = 74000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 12.8

# clocks, by mode; setup uncertainty is 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
# clk_cfg and its forwarded copy clk_cfg_out
name = ["clk_cfg*"]
modes = ["func"]
period_ns = 25.6
uncertainty_ns = [0.05, 0.768]

[[timing.clock]]
name = ["clk_rxa", "clk_rxb", "clk_tx"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets, by interface and mode
[[timing.port]]
name = ["in*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["out*"]
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
load_ff = 20.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# sustained rate, 8 Gb/s each way
[[goal]]
figure = "bench_in_gbps"
min = 7.92

[[goal]]
figure = "bench_out_gbps"
min = 7.92

# edge-to-edge latency with the output idle
[[goal]]
figure = "bench_latency_ns"
max = 320.0

# outline at 45% utilization, fixed at RTL freeze: die 3,661.57 um by
# 2,288.48 um (8,379,430 um2); the bounds allow 1% either way
[[goal]]
figure = "die_area_um2"
min = 8296000
max = 8463000
