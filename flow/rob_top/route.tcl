source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
source flow/rob_top/spread.tcl
set ::clock_tree_built 1
read_corner_views $build/groute.odb
lassign [split $signal_layers -] bottom_layer top_layer

# DETAILED ROUTE
# The centre of the band is still crowded, so the router is given a time limit (in seconds) and leaves what
# it has not cleared by then to the report.
set route_time_limit 600
set route_report [file normalize $build]/route_drc.rpt
# Routing starts at M2, as global routing does, and reaches the cells' M1 pins through V1 only. An M1 wire
# beside a cell's V0 widens its M1 and breaks the deck's V0.M1.AUX.3 (run signoff-record-3).
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit \
    -output_drc $route_report -verbose 1]
detailed_route {*}$route_options

# A few violations can be left where the crossbar's muxes are densest. Further passes over the same wires swung
# between 10 and 85 of them (run hold-fix-2), and so did routing the nets of the violations again from scratch.
spread_violations $route_options $route_report

write_db $build/route.odb
write_def $build/route.def
