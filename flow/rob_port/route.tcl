source flow/rob_port/load.tcl
source flow/rob_port/corners.tcl
load_corners $out/cts.odb
set ::clock_tree_built 1
read_constraints

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage_timing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew
report_stage_timing

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file normalize $out]/route_drc.rpt -verbose 1

save_stage route
