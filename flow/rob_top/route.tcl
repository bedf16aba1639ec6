source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
set ::clock_tree_built 1
read_corner_views $build/cts.odb

# GLOBAL ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
dict for {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_timing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_clock_targets $corner
}
report_stage_timing

# DETAILED ROUTE
# The centre of the band is still crowded, so the router is given a time limit (in seconds) and leaves what
# it has not cleared by then to the report.
set route_time_limit 1200
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -droute_time_limit $route_time_limit \
    -output_drc [file normalize $build]/route_drc.rpt -verbose 1

write_db $build/route.odb
write_def $build/route.def
