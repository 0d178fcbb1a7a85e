kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 17,000 cells per group
cells = 34000

[limits]
# 3% per rail for the chip, shared equally with madoc_trk
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# outline set at RTL freeze: 1273.92 x 1134.00 um, the core sized for 52% routed utilization
[[goal]]
figure = "die_area_um2"
max = 1444626
