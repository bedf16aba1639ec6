# CLOCK ROOTS
create_clock -name clk_core -period 1000 [get_ports clk_core]

# The divided clocks are defined on the outputs of their clock muxes in the clock unit, one clock per pin,
# because a generated clock on the divider register's own output stops the tree builder. The query leaves out
# the select inverter and any buffer that repair puts on the scan clock inside the mux.
set gate_filter "ref_name !~ INV* && ref_name !~ BUF* && ref_name !~ HB*"
set half_root [get_pins -of_objects [get_cells -hierarchical -filter $gate_filter *u_mux_half*] \
    -filter "direction == output"]
set quarter_root [get_pins -of_objects [get_cells -hierarchical -filter $gate_filter *u_mux_quarter*] \
    -filter "direction == output"]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_root
create_generated_clock -name clk_quarter -source [get_ports clk_core] -divide_by 4 $quarter_root

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Before the tree, every sink carries the insertion delay that the tree is built to: the register
    # targets, the partition pins' targets less the partitions' own trees, and the dividers' early branch.
    # Placement then times the paths that the tree will give.
    set_clock_latency 595 [get_clocks clk_core]
    set_clock_latency 714 [get_clocks {clk_half clk_quarter}]
    set_clock_latency 461 [get_pins u_port*/clk_core]
    set_clock_latency 583 [get_pins u_port*/clk_half]
    set_clock_latency 210 [get_pins -of_objects [get_cells u_clock.u_div_*] -filter "direction == input && name == CLK"]
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_quarter]
set_clock_uncertainty -hold 10 [get_clocks clk_quarter]

# MODE
# Functional mode selects the PLL clock at every clock mux.
set_case_analysis 0 [get_ports test_mode]

# The tester holds scan_clk low outside test mode. The clock muxes keep an arc from their deselected input,
# which would otherwise be checked as a clock gate.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their cells carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SOUTH LINK (clk_half)
set half [at_mean_arrival clk_half]
set link_inputs [get_ports {lnk*_valid lnk*_sop lnk*_eop lnk*_data* lnk*_hdr*}]
set link_outputs [get_ports lnk*_credit*]
set_input_delay {*}$half -max 800 $link_inputs
set_input_delay {*}$half -min 0 $link_inputs
set_output_delay {*}$half -max 900 $link_outputs
set_output_delay {*}$half -min 0 $link_outputs

# EGRESS PASS-THROUGH (clk_half)
set egress_inputs [get_ports egr*_in*]
set egress_outputs [get_ports egr*_out*]
set_input_delay {*}$half -max 1000 $egress_inputs
set_input_delay {*}$half -min 0 $egress_inputs
set_output_delay {*}$half -max 800 $egress_outputs
set_output_delay {*}$half -min 0 $egress_outputs

# DELIVERY AND ACKS (clk_core)
set core [at_mean_arrival clk_core]
set delivery_inputs [get_ports dlv_ready]
set delivery_outputs [get_ports {dlv_valid dlv_data* dlv_addr* dlv_flow* dlv_seq* dlv_last ack_valid ack_flow* ack_seq*}]
set_input_delay {*}$core -max 550 $delivery_inputs
set_input_delay {*}$core -min 0 $delivery_inputs
set_output_delay {*}$core -max 450 $delivery_outputs
set_output_delay {*}$core -min 0 $delivery_outputs

# AHB-LITE (clk_quarter)
set quarter [at_mean_arrival clk_quarter]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$quarter -max 1800 $ahb_inputs
set_input_delay {*}$quarter -min 0 $ahb_inputs
set_output_delay {*}$quarter -max 1600 $ahb_outputs
set_output_delay {*}$quarter -min 0 $ahb_outputs

# rst_quarter_n is the bus reset and deasserts on clk_quarter like HRESETn, so its removal is timed with the
# AHB input budget.
set_input_delay {*}$quarter -max 1800 [get_ports rst_quarter_n]
set_input_delay {*}$quarter -min 0 [get_ports rst_quarter_n]

# SYNC INPUT (clk_core)
# The sync generator shares the PLL and has no budget of its own, so div_sync gets the budget of dlv_ready.
set_input_delay {*}$core -max 550 [get_ports div_sync]
set_input_delay {*}$core -min 0 [get_ports div_sync]

# SCAN PORTS
# The scan ports are static in functional operation and change only while the clocks are stopped. They are
# timed with nearly a whole period only so that their nets are bounded and buffered. Each chain starts on top
# flops, so scan_in is referred to clk_core.
set_input_delay {*}$core -max 50 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# scan_en and the chain ends are referred to clk_half, as in the partition's own constraints: clk_half clocks
# most scan flops of the chip and the last stage of every chain. Referred to clk_core, the enable had one core
# period less the partition's internal enable tree (510 ps at SS) to cross 560 um from the west pin to port 7,
# and missed by 200 ps after repair.
set_input_delay {*}$half -max 50 [get_ports scan_en]
set_input_delay {*}$half -min 0 [get_ports scan_en]
set_output_delay {*}$half -max 50 [get_ports scan_out*]
set_output_delay {*}$half -min 0 [get_ports scan_out*]

# RESETS
# rst_core_n and rst_half_n assert asynchronously and are released through two-flop synchronizers at each level.
# Their paths are bounded to one core period with no clock latency and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_half_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_half_n}]

# The clock unit detects a full reset by synchronizing the AND of all three raw resets on clk_core. The path
# from rst_quarter_n into that synchronizer gets one core period after its input delay of 1800 ps, and its
# other paths stay timed on clk_quarter. Once the tree is built, the input delay counts from the clk_quarter
# registers, so the bound adds their insertion of 714 ps at SS.
set quarter_insertion [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 714 : 0}]
set full_reset_sync [get_pins -hierarchical *u_full_reset_sync*/D]
set_max_delay [expr {2800 + $quarter_insertion}] -ignore_clock_latency -from [get_ports rst_quarter_n] -to $full_reset_sync
set_false_path -hold -from [get_ports rst_quarter_n] -to $full_reset_sync
