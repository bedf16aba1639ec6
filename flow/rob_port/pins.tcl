source flow/rob_port/load.tcl
load_stage $out/scan.odb

# CLOCK PINS
# clk_core and clk_half sit side by side at the middle of the north edge, where the top delivers both.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set north [expr {[$die yMax] / double($dbu)}]
set offset [expr {$clock_pin_spacing / 2.0}]
place_pin -pin_name clk_core -layer $pin_layer -location [list [expr {$middle - $offset}] $north] -force_to_die_boundary
place_pin -pin_name clk_half -layer $pin_layer -location [list [expr {$middle + $offset}] $north] -force_to_die_boundary

# EDGES
# Link and egress-out pins face the top's south strip. Everything else faces north: the egress input, the
# ingress word and head broadcast to the channel above, the counter read, resets and scan.
set south_ports [lmap port [get_ports $south_pins] {get_property $port name}]
set north_ports {}
foreach port [get_ports *] {
    set name [get_property $port name]
    if {$name ni $south_ports && $name ni $clock_pins} {
        lappend north_ports $name
    }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $north_ports -region top:*

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_track_step -min_distance_in_tracks \
    -corner_avoidance $pin_corner_keepout

save_stage pins
