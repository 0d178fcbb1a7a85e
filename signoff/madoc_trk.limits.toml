kind = "block"
kit = "ihp-sg13g2"

# twice the top's own estimate of 14,000 cells (groups are hardened)
cells = 28000

[limits]
# 3% per rail for the chip, shared equally with each trk_group
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.23]

# axi_clk forwarded to the host
[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["samp_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# ports

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["samp_i*", "samp_q*"]
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
against = "pin"

[[timing.port]]
name = ["acq_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# throughput: samples taken per microsecond by the engines with the FIFO never empty
[[goal]]
figure = "bench_engine_msps"
min = 44.0

# outline set at RTL freeze: 6706.08 x 1338.12 um, 5.01:1
[[goal]]
figure = "die_area_um2"
max = 8973540
