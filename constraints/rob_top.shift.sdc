# CLOCK ROOTS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode selects scan_clk at every clock mux and holds every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The PLL clock is stopped while the chains shift. The clock muxes keep an arc from their deselected input,
# which would otherwise be checked as a clock gate.
set_case_analysis 0 [get_ports clk_core]

# The synthesized clock muxes keep a consensus term, so the divider outputs still reach the half and quarter
# mux gates while scan_clk is selected. The output does not depend on them, so no clock gating check applies.
set gate_filter "ref_name !~ INV* && ref_name !~ BUF* && ref_name !~ HB*"
set_disable_inferred_clock_gating [get_cells -hierarchical -filter $gate_filter {*u_mux_half* *u_mux_quarter*}]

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

# SCAN PORTS (scan_clk)
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 3000 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 3000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS (scan_clk)
# The tester holds the functional inputs and resets and ignores the functional outputs during shift. They are
# timed on scan_clk with the scan budget, so that no port is left open in this mode. The tester changes them
# only between shifts, at least 1 ns after a scan_clk edge. Timed from the edge itself, dlv_ready missed hold
# by 21 ps at the clk_core registers, which in shift lie late against the mean of all three trees. The two raw
# resets are bounded below.
set functional_inputs [get_ports {lnk*_valid lnk*_sop lnk*_eop lnk*_data* lnk*_hdr* egr*_in* dlv_ready
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready
    div_sync rst_quarter_n}]
set functional_outputs [get_ports {lnk*_credit* egr*_out* dlv_valid dlv_data* dlv_addr* dlv_flow* dlv_seq*
    dlv_last ack_valid ack_flow* ack_seq* ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$shift -max 3000 $functional_inputs
set_input_delay {*}$shift -min 1000 $functional_inputs
set_output_delay {*}$shift -max 3000 $functional_outputs
set_output_delay {*}$shift -min 0 $functional_outputs

# RESETS
# rst_core_n and rst_half_n stay raw asynchronous pins in shift, held by the tester, and reach the D pins of
# their two-flop synchronizers, which take SI while scan_en is 1. They are bounded as in functional mode and
# have no hold check and no input delay, as in the partition's own shift constraints and in functional mode.
# With a hold check, flat timing read -117 ps into the partitions' synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_half_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_half_n}]
