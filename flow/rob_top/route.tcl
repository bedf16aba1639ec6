source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
set ::clock_tree_built 1
read_corner_views $build/groute.odb
lassign [split $signal_layers -] bottom_layer top_layer

# DETAILED ROUTE
# The centre of the band is still crowded, so the router is given a time limit (in seconds) and leaves what
# it has not cleared by then to the report.
set route_time_limit 600
set route_report [file normalize $build]/route_drc.rpt
set route_options [list -bottom_routing_layer M1 -top_routing_layer $top_layer -droute_time_limit $route_time_limit \
    -output_drc $route_report -verbose 1]
detailed_route {*}$route_options

# A few violations can be left where the crossbar's muxes are densest. Further passes over the same wires swung
# between 10 and 85 of them (run hold-fix-2), and so did routing the nets of the violations again from scratch.
# The cells around each violation are spread by a site on each side instead, and every net of a moved cell is
# routed again, up to three times.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spread_reach [expr {int(1.5 * $dbu)}]
for {set attempt 0} {$attempt < 3} {incr attempt} {
    set report [open $route_report]
    set text [read $report]
    close $report
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {![llength $boxes]} break
    set crowded {}
    foreach {match x0 y0 x1 y1} $boxes {
        set left [expr {int($x0 * $dbu) - $spread_reach}]
        set bottom [expr {int($y0 * $dbu) - $spread_reach}]
        set right [expr {int($x1 * $dbu) + $spread_reach}]
        set top [expr {int($y1 * $dbu) + $spread_reach}]
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
            set box [$inst getBBox]
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
            lappend crowded [$inst getName]
        }
    }
    set crowded [lsort -unique $crowded]
    puts "route: [expr {[llength $boxes] / 5}] violations, [llength $crowded] cells around them spread"
    set before [cell_states]
    global_route -start_incremental
    set_placement_padding -instances [get_cells $crowded] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $crowded] -left 0 -right 0
    puts "route: [unroute_changed $before] nets of moved cells routed again"
    global_route -end_incremental
    detailed_route {*}$route_options
}

write_db $build/route.odb
write_def $build/route.def
