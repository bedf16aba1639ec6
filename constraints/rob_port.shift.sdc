# CLOCKS
# In shift the top's clock muxes pass scan_clk to both clock pins of the partition.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_half}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode holds the scan enable and the test mode at 1, so every flop takes its SI pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS (scan_clk)
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS (scan_clk)
# The functional ports keep a budget in shift as well, so that no port is left untimed. Their registers in
# the top shift on scan_clk too.
set functional_inputs [get_ports {lnk_* egr_in* st_sel* iw_ready hb_*}]
set_input_delay {*}$scan -max 3000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set functional_outputs [get_ports {credit* egr_out* st_data* iw_valid iw_data* iw_hdr* iw_sop iw_eop iw_good iw_abort}]
set_output_delay {*}$scan -max 3000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# RESETS
# rst_core_n and rst_half_n stay raw asynchronous pins in shift, and reach only the D pins of their
# synchronizers, which take SI while scan_en is 1. They are bounded as in functional mode and have no hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_half_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_half_n}]
