include = "signoff/rob_top.limits.toml"
design = "design.json"

# The top holds eight partitions, ten SRAMs and about 49,000 cells of its own as synthesized (over 80,000 once
# placed and routed), and its tools need more than the default time.
patience = 4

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

# In shift the data ports are timed on scan_clk with 30% of its period. The tester changes the functional
# inputs only between shifts, so they change no earlier than 1 ns after a scan_clk edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["lnk*", "egr*", "dlv*", "ack*", "ahb*", "div_sync", "rst_*"]
modes = ["shift"]
input_ns = [1.0, 3.0]
output_ns = [0.0, 3.0]

# REGISTERS CLOCKED APART
# The divider registers are clock-generation cells on an early branch of clk_core, exempt from its insertion
# target, and drive only the clock muxes (the design review, DR-7). They are scan flops in the chains, so the
# scan_en port reaches their SE pins in func mode and makes them port registers, about 380 ps before the mean
# clk_core arrival at SS. Their paths from scan_en are timed with their own clock arrival in every mode and
# corner by the slack check.
[[timing.offset]]
name = ["u_clock.u_div_half.count*", "u_clock.u_div_quarter.count*"]
reason = "divider registers on the early clk_core branch that generates the divided clocks; their only port path is scan_en into SE"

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
# The partitions take the raw resets on their pins and synchronize both edges inside, where their own run checks
# the chains.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_half_n"]
to = ["u_port*"]
modes = ["func"]
reason = "raw resets into the partitions, synchronized by each partition's own two-flop chains"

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

# AHB INPUTS
# The register block decodes haddr[11:0] only, takes a transfer by htrans[1] alone, ignores the burst and
# protection signals as an AHB-Lite slave may, and writes only bit 0 of hwdata (CTRL and COUNTER_CLEAR).
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
    "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
    "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bits that the register map does not use"

# SCAN
# The RTL ties every partition's scan inputs to its scan_in port. The layout takes them off it and threads each
# chain through both chains of its partition, so the comparison holds those inputs at 0 in both designs, as the
# partition's own scan_en at 0 ignores them.
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added in the layout, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, and after the dividers"
