include = "signoff/rob_top.limits.toml"
design = "design.json"

[vars]
port_views = "build/rob_port/abstract"
port_typical = "rob_port_typical.lib"

[files]
synth = "build/rob_top/synth/rob_top.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.shift.sdc"]

# PORT BUDGETS
# The specification gives no budget for these inputs. div_sync takes that of dlv_ready, the other core-clock
# input, rst_quarter_n that of the AHB inputs, and the scan ports are static outside shift.
[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["rst_quarter_n"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.05]

# In shift the data ports are timed on scan_clk with 30% of its period.
[[timing.port]]
name = ["lnk*", "egr*", "dlv*", "ack*", "ahb*", "div_sync", "rst_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "rob_port"
lef = "$port_views/rob_port.lef"
gds = "build/rob_port/final.gds"
lib = { slow = "$port_views/rob_port_slow.lib", typical = "$port_views/$port_typical", fast = "$port_views/rob_port_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through two-flop reset synchronizers at each level"

[[crossing]]
scheme = "synchroniser"
from = ["rst_quarter_n"]
to = ["u_clock.u_full_reset_sync*"]
reason = "the full-reset detect synchronizes the AND of the three raw resets on clk_core"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added in the layout, and the RTL ties scan_out low"
