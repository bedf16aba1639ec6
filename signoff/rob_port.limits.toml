# Lobster-ROB port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                      # twice the partition's own estimate of 19,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks: functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# Clocks: scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline, from the frozen RTL: the partition at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4900.0
