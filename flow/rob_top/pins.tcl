source flow/rob_top/settings.tcl
read_views
read_db $build/macros.odb
read_timing

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

proc span {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}

# LINK AND EGRESS
# Each link and egress pin of port n lies on the edge straight across from the pin of partition n that it
# feeds, so that its route runs straight north or south on M5 with no jog. Placed within the partition's
# span only, the egress inputs jogged along the north edge over the SRAMs, where only M6 runs east to west.
set die_width [ord::dbu_to_microns [$die xMax]]
set straight 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_port"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} continue
        set name [[lindex $bterms 0] getName]
        if {![regexp {^(lnk|egr)\d} $name]} continue
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[string match egr*_in* $name] ? $die_height : 0.0}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
        incr straight
    }
}
puts "pins: $straight link and egress pins straight across from their partition pins"

# DELIVERY AND ACKS
# North over the address banks and the channel between them, where the delivery and ack registers sit.
set addresses [lmap inst [$block getInsts] {
    if {![string match *u_addr_g* [$inst getName]]} continue
    set inst
}]
set centre_west [lindex [span [lindex $addresses 0]] 0]
set centre_east [lindex [span [lindex $addresses end]] 1]
if {$centre_west > $centre_east} { lassign [list $centre_east $centre_west] centre_west centre_east }
set_io_pin_constraint -region top:$centre_west-$centre_east -pin_names [port_names {dlv_* ack_*}]

# WEST EDGE
# AHB-Lite above the clock unit beside its registers, the clock at the height of the clock unit, and the sync,
# reset and scan pins below it. rst_quarter_n goes with the bus, because it gates the bus outputs within the
# bus budgets.
set clock_box [lindex [[$block findRegion clock] getBoundaries] 0]
set clock_y [expr {([ord::dbu_to_microns [$clock_box yMin]] + [ord::dbu_to_microns [$clock_box yMax]]) / 2}]
set_io_pin_constraint -region left:[expr {$clock_y + 10}]-[expr {$die_height - 5}] \
    -pin_names [port_names {ahb_* rst_quarter_n}]
set_io_pin_constraint -region left:[expr {$clock_y - 3}]-[expr {$clock_y + 3}] -pin_names {clk_core scan_clk}
set_io_pin_constraint -region left:5-[expr {$clock_y - 5}] \
    -pin_names [port_names {div_sync rst_core_n rst_half_n test_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers [list $pin_layer_vertical M7] -min_distance 2 \
    -min_distance_in_tracks -corner_avoidance 2

write_db $build/pins.odb
