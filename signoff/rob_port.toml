include = "signoff/rob_port.limits.toml"
design = "designs/rob_port.json"

# clk_core and clk_half are divided from one PLL in a fixed phase, and their crossings are timed paths.
related_clocks = [["clk_core", "clk_half"]]

[files]
synth = "build/rob_port/synth/rob_port.v"
def = "build/rob_port/final.def"
gds = "build/rob_port/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rob_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_port.shift.sdc"]

# PORT BUDGETS, FUNCTIONAL MODE
# The top's budgets count from the mean clock arrival at the top's registers, and the partition's from the
# mean arrival at its own. The top keeps a share of each budget for its wires and buffers between its pins
# and the partition's pins, and for the skew between the two levels' registers.
#   link in      top 0.8 ns + 0.10 ns south strip and port buffer          = 0.90 ns
#   credit out   top 0.9 ns + 0.10 ns                                      = 1.00 ns
#   egress in    top 1.0 ns + 0.15 ns for 95 um over the SRAM band         = 1.15 ns
#   egress out   top 0.8 ns + 0.10 ns                                      = 0.90 ns
#   iw, hb       0.40 ns of the core period for the top's transport or broadcast register beside the
#                partition (wire, setup and up to 100 ps of skew between the levels)
#   st_sel, st_data  0.70 ns of the clk_half period each for the wires to the AHB block on the west side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["credit*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["egr_in*"]
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["egr_out*"]
modes = ["func"]
output_ns = [0.0, 0.9]

# The top distributes scan_en from its west pin across the die (see the constraints).
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["st_sel*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["st_data*"]
modes = ["func"]
output_ns = [0.0, 0.7]

# PORT BUDGETS, SHIFT MODE
# Scan data crosses the top from its west pins, so a chain end gets 3 ns of the 10 ns scan_clk period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's clock muxes use test_mode, and the partition takes it only so that all partitions share the top's pin list"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n"]
modes = ["func"]
reason = "raw reset pins, asserted asynchronously and released through the partition's own two-stage synchronizers on each clock"
