# Lobster-ROB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                      # twice the top's own estimate of 19,000 cells

[limits]
ir_drop_pct = 2.0                  # 3% per rail in total, 1% of it inside each partition

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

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

[[timing.clock]]
name = ["clk_quarter"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Clocks: scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# South link: flits in, credits out
[[timing.port]]
name = ["lnk*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.9]

# Egress pass-through: north in, south out
[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.8]

# North: delivery and acks out, ready in
[[timing.port]]
name = ["dlv*", "ack*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]

# West: AHB-Lite
[[timing.port]]
name = ["ahb*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.6]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the top testbench
[[goal]]
figure = "bench_writes_per_32_cycles"
min = 15.0

[[goal]]
figure = "bench_latency_cycles"
max = 13.0

[[goal]]
figure = "bench_single_flow_cycles_per_write"
max = 2.0

# Outline, from the frozen RTL: the top at 52% starting utilization
# (top cells, SRAMs and partition outlines over the core), about 3:1
[[goal]]
figure = "die_area_um2"
max = 117000.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.7
max = 3.3
