# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_half -period 2000 [get_ports clk_half]

# clk_half reaches its pin after clk_core by the difference of the top's two insertion delays, 119 ps at SS,
# which shrinks with the cell delays at the faster corners. It is given as source latency, not as a shifted
# waveform, so that the timer pairs the edges as in the flat design (1119 ps from clk_core to clk_half at SS,
# 881 ps back, and a true hold check at the shared edge). A session of one corner, or a mode of one corner
# as the layout flow reads it, takes that corner's offset. A session that names no corner takes the SS offset,
# and the clk_half to clk_core hold checks get the 54 ps by which the FF offset is smaller as uncertainty. As
# an early and late range, the offset cost both checks of every clk_core to clk_half crossing 54 ps.
set half_pin_offset {SS 119 TT 90 FF 65}
if {[info exists ::SIGNOFF_CORNER]} {
    set ::timing_corner $::SIGNOFF_CORNER
}
set flow_session [expr {![info exists ::timing_corner]}]
set offset_corner [expr {$flow_session ? "SS" : $::timing_corner}]
set_clock_latency -source [dict get $half_pin_offset $offset_corner] [get_clocks clk_half]
set offset_hold [expr {$flow_session ? [dict get $half_pin_offset SS] - [dict get $half_pin_offset FF] : 0}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]

# Between the two clocks each check takes the capture clock's own uncertainty plus 80 ps: 50 ps for the OCV
# on the unshared top part of the two trees and 30 ps for the tolerance on the offset at the pins. The
# partition run alone sees neither, and its crossings must still hold in the flat design, where the shared
# layout cannot be repaired from the top.
set_clock_uncertainty -setup 140 -from [get_clocks clk_core] -to [get_clocks clk_half]
set_clock_uncertainty -setup 110 -from [get_clocks clk_half] -to [get_clocks clk_core]
set_clock_uncertainty -hold 90 -from [get_clocks clk_core] -to [get_clocks clk_half]
set_clock_uncertainty -hold [expr {90 + $offset_hold}] -from [get_clocks clk_half] -to [get_clocks clk_core]

# MODE
# In functional mode the top's clock muxes pass the PLL clocks to both clock pins.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# LINK (clk_half)
set half [at_mean_arrival clk_half]
set link_inputs [get_ports {lnk_valid lnk_sop lnk_eop lnk_data* lnk_hdr*}]
set_input_delay {*}$half -max 900 $link_inputs
set_input_delay {*}$half -min 0 $link_inputs
set_output_delay {*}$half -max 1000 [get_ports credit*]
set_output_delay {*}$half -min 0 [get_ports credit*]

# EGRESS PASS-THROUGH (clk_half)
set_input_delay {*}$half -max 1150 [get_ports egr_in*]
set_input_delay {*}$half -min 0 [get_ports egr_in*]
set_output_delay {*}$half -max 900 [get_ports egr_out*]
set_output_delay {*}$half -min 0 [get_ports egr_out*]

# COUNTER READ (clk_half)
# st_sel is a clk_quarter level and st_data is read on clk_quarter in the top. Every clk_quarter edge is also
# a clk_half edge, so both are budgeted against clk_half, which is the tighter check.
set_input_delay {*}$half -max 700 [get_ports st_sel*]
set_input_delay {*}$half -min 0 [get_ports st_sel*]
set_output_delay {*}$half -max 700 [get_ports st_data*]
set_output_delay {*}$half -min 0 [get_ports st_data*]

# INGRESS WORD (clk_core)
set core [at_mean_arrival clk_core]
set word_outputs [get_ports {iw_valid iw_data* iw_hdr* iw_sop iw_eop iw_good iw_abort}]
set_output_delay {*}$core -max 400 $word_outputs
set_output_delay {*}$core -min 0 $word_outputs
set_input_delay {*}$core -max 400 [get_ports iw_ready]
set_input_delay {*}$core -min 0 [get_ports iw_ready]

# HEAD BROADCAST (clk_core)
set broadcast_inputs [get_ports {hb_valid hb_flow* hb_head*}]
set_input_delay {*}$core -max 400 $broadcast_inputs
set_input_delay {*}$core -min 0 $broadcast_inputs

# SCAN PORTS
# scan_en is static in functional operation, and is timed only so that its tree is bounded and buffered.
# It is referred to clk_half, which clocks most of its flops, so the flops on clk_core see it as a
# slow-to-fast level with the offset in its favour for hold. The top drives it from its west pin across the
# die, and the farthest partition saw it 456 ps after its mean clk_half arrival at SS.
set_input_delay {*}$half -max 500 [get_ports scan_en]
set_input_delay {*}$half -min 0 [get_ports scan_en]

# Chain 0 holds the clk_core flops and chain 1 the clk_half flops. Their ends keep a budget on that clock,
# since the SI pins are live whenever scan_en is free.
set_input_delay {*}$core -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$half -max 400 [get_ports {scan_in[1]}]
set_input_delay {*}$half -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$half -max 400 [get_ports {scan_out[1]}]
set_output_delay {*}$half -min 0 [get_ports {scan_out[1]}]

# RESETS
# rst_core_n and rst_half_n are raw pins that assert asynchronously and are released through the
# partition's own synchronizers. Their paths are bounded to one core period with no clock latency and have
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_half_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_half_n}]
