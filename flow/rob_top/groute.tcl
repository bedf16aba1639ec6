source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
set ::clock_tree_built 1
read_corner_views $build/cts.odb

# GLOBAL ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
dict for {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file [file normalize $build]/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing

# REPAIR ON GLOBAL ROUTES
# The repairs see the shift scenes too, so that hold is met in both modes.
read_shift_mode
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_clock_targets $corner
}
report_stage_timing

write_db $build/groute.odb
