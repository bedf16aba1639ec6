source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
set ::clock_tree_built 1
read_corner_views $build/groute.odb
lassign [split $signal_layers -] bottom_layer top_layer

# DETAILED ROUTE
# The centre of the band is still crowded, so the router is given a time limit (in seconds) and leaves what
# it has not cleared by then to the report.
set route_time_limit 1200
set route_report [file normalize $build]/route_drc.rpt
set route_options [list -bottom_routing_layer M1 -top_routing_layer $top_layer -droute_time_limit $route_time_limit \
    -output_drc $route_report -verbose 1]
detailed_route {*}$route_options

# A few shorts can be left where the band is most crowded. The router then goes on from its own wires, which
# cleared them in one more call.
for {set attempt 0} {$attempt < 2} {incr attempt} {
    set report [open $route_report]
    set left [regexp -all {violation type} [read $report]]
    close $report
    if {$left == 0} break
    puts "route: $left violations left, routing on"
    detailed_route {*}$route_options
}

write_db $build/route.odb
write_def $build/route.def
