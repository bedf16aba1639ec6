source flow/rob_port/config.tcl

# One corner a session, because with both loaded the fast view takes the slow clock-to-output. The SDC has
# no driving cell, which would otherwise be counted into every arc of the view.
set corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
set ::timing_corner $lib_corner
set views $out/abstract

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [corner_libs $lib_corner] {
    read_liberty $lib
}
read_db $out/final.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set ::clock_tree_built 1

# The port budgets need the extracted clock arrivals, and the loads that the SDC sets are timed right only
# once the SPEF is read after them.
read_spef $out/final.spef
read_sdc $views/rob_port.view.sdc
read_spef $out/final.spef

# VIEWS
report_clock_latency
write_timing_model -library_name rob_port_$corner -cell_name rob_port $views/rob_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rob_port.lef
}
