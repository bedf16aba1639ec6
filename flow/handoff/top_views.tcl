source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl

# One corner a session, because with several loaded the fast view takes the slow clock-to-output. The
# partitions are read by their view of the same corner, the SRAMs by their only (typical) view.
set corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
set ::timing_corner $lib_corner
set views build/handoff/rob_top
set work build/handoff/work

foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs [list $port_abstract/rob_port.lef]] {
    read_lef $lef
}
define_corners $corner
foreach lib [concat [cell_libs $lib_corner] $sram_libs [list $port_abstract/rob_port_$corner.lib]] {
    read_liberty -corner $corner $lib
}
read_db $build/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

# EXTRACTION
# The same extraction as the final report. The rules hold a single model, so every corner takes model 0.
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index [dict get {slow 0 typical 0 fast 0} $corner] $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/rob_top_$corner.spef

# TIMING
# The SDC has no driving cell, which would otherwise be counted into every arc of the view. It is read
# between two reads of the SPEF, as for the partition's views, so that its port budgets see the extracted
# clock arrivals and its loads are timed on the extracted wires.
read_spef $views/rob_top_$corner.spef
read_sdc $work/rob_top.view.sdc
read_spef $views/rob_top_$corner.spef
report_clock_targets $corner
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name rob_top_$corner -cell_name rob_top $views/rob_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rob_top.lef
    write_verilog -include_pwr_gnd -remove_cells [concat $tap_cell $fill_cells] $views/rob_top.pg.v
}
