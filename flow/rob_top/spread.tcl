# Spreads the cells around each violation that a route left by a site on each side, and routes every net of a
# moved cell again, up to three times or until no violation is left.
proc spread_violations {route_options route_report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {int(1.5 * $dbu)}]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        set report [open $route_report]
        set text [read $report]
        close $report
        set number {\s*([-0-9.]+),\s*([-0-9.]+)\s*}
        set boxes [regexp -all -inline "bbox = \\($number\\) - \\($number\\)" $text]
        set violations [regexp -all {violation type} $text]
        if {$violations != [llength $boxes] / 5} {
            error "route: $route_report holds $violations violations, of which [expr {[llength $boxes] / 5}] could be read"
        }
        if {!$violations} break
        set crowded {}
        foreach {match x0 y0 x1 y1} $boxes {
            set left [expr {int($x0 * $dbu) - $reach}]
            set bottom [expr {int($y0 * $dbu) - $reach}]
            set right [expr {int($x1 * $dbu) + $reach}]
            set top [expr {int($y1 * $dbu) + $reach}]
            foreach inst [$block getInsts] {
                if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
                set box [$inst getBBox]
                if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
                lappend crowded [$inst getName]
            }
        }
        set crowded [lsort -unique $crowded]
        puts "route: $violations violations, [llength $crowded] cells around them spread"
        set before [cell_states]
        global_route -start_incremental
        set_placement_padding -instances [get_cells $crowded] -left 1 -right 1
        detailed_placement
        set_placement_padding -instances [get_cells $crowded] -left 0 -right 0
        puts "route: [unroute_changed $before] nets of moved cells routed again"
        global_route -end_incremental
        detailed_route {*}$route_options
    }
}
