source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
source flow/rob_top/spread.tcl
set ::clock_tree_built 1
read_corner_views $build/fill.odb
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# The shift scenes are loaded before the parasitics are read, so that they get the extracted wires too.
# Loaded after them, they were timed without wires and asked for 6,531 hold buffers.
read_shift_mode

# EXTRACTED WIRES
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Timed straight after extraction, the registers' clocks came out early and hold read -37 ps where the final
# report gave +14 ps, so the parasitics are written and read back first, as the final report does.
write_spef $build/fill.spef
read_spef $build/fill.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# The last misses are repaired on the routed layout with its extracted wires, in both modes.
set before [cell_states]

set eco_setup_margin 5
set eco_hold_margin 10
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin

# The port buffers are kept out of the repairs. One that still drives a path short of setup takes the LVT
# cell of the same size and footprint, as dlv_ready needed after the repair of run top-route-9.
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    set fast [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
    if {$slack < $eco_setup_margin && $fast ne "NULL" && $fast ne [$inst getMaster]} {
        $inst setDoNotTouch 0
        $inst swapMaster $fast
        $inst setDoNotTouch 1
        puts "eco: [$inst getName] now [$fast getName], slack was $slack"
    }
}
repair_hold $eco_hold_margin
detailed_placement
check_placement

# REROUTE
# Every net that meets a new, resized or moved cell loses its wires, so that the router draws it again.
puts "eco: [unroute_changed $before] nets rerouted"
global_route -end_incremental
set route_report [file normalize $build]/eco_drc.rpt
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $route_report \
    -verbose 1]
detailed_route {*}$route_options

# A net to a new hold cell was once left open where the crossbar is densest (run hold-fix-3), so the ECO
# spreads cells around what the router leaves, as the route stage does.
spread_violations $route_options $route_report

# FILLERS
filler_placement $fill_cells
global_connect
check_placement

write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
write_db $build/final.odb
write_def $build/final.def
