source flow/rob_top/settings.tcl
read_views
read_db $build/scan.odb
read_timing

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# PARTITIONS
# Port n is placed n-th from the west, all in R0, as a row centred on the core above the south strip.
set ports [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_port"} continue
    $inst getName
}]]
set port_master [[$block findInst [lindex $ports 0]] getMaster]
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]
set port_pitch [expr {ceil(($port_width + $port_channel) / $macro_grid) * $macro_grid}]
set row_width [expr {[llength $ports] * $port_pitch - ($port_pitch - $port_width)}]
set port_x [snap [expr {$core_x + ($core_width - $row_width) / 2}] $macro_grid]
set port_y [expr {$core_y + $south_strip_rows * $row_height}]
foreach name $ports {
    place_macro -macro_name $name -location [list $port_x $port_y] -orientation R0 -exact
    set port_x [expr {$port_x + $port_pitch}]
}
puts [format "macros: %d partitions %.3f x %.3f um at a pitch of %.3f um" [llength $ports] $port_width $port_height $port_pitch]

# SRAM BAND
# Pairs face each other across their logic channel. The band is centred on the core, with its foot one
# crossbar row above the partitions and on the M4 pitch, so that the SRAM pins lie on M4 tracks.
set band_y [expr {ceil(($port_y + $port_height + $port_to_band) / 0.048) * 0.048}]
set macros {}
foreach {pattern orientation} $band_order {
    set inst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName
    }] $pattern] 0]
    lappend macros $inst $orientation
}
set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $macros 0]] getMaster] getWidth]]
set gaps [list $pair_channel $back_gap $pair_channel $back_gap $centre_channel $back_gap \
    $pair_channel $back_gap $pair_channel 0.0]
set band_width [expr {10 * $sram_width + [tcl::mathop::+ {*}$gaps]}]
set x [snap [expr {$core_x + ($core_width - $band_width) / 2}] $macro_grid]
set index 0
foreach {name orientation} $macros {
    place_macro -macro_name $name -location [list $x $band_y] -orientation $orientation -exact
    set x [expr {$x + $sram_width + [lindex $gaps $index]}]
    incr index
}
puts [format "macros: SRAM band %.1f um wide at y %.2f um" $band_width $band_y]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}


# ROWS AND TAPS
# Rows are cut around every macro. Row pieces in the partition channels are too short for a tap and are
# dropped, so these channels carry wires only.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# CLOCK UNIT
# The clock unit is fenced at the die centre, between the partitions and the address banks, so that its trunk
# from the west pin and its divided trees are short.
set die [$block getDieArea]
set centre_x [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2}]
set centre_y [expr {$port_y + $port_height + $port_to_band / 2}]
lassign $clock_unit_size fence_width fence_height
set region [odb::dbRegion_create $block clock_unit]
odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$centre_x - $fence_width / 2}]] [ord::microns_to_dbu [expr {$centre_y - $fence_height / 2}]] \
    [ord::microns_to_dbu [expr {$centre_x + $fence_width / 2}]] [ord::microns_to_dbu [expr {$centre_y + $fence_height / 2}]]
set group [odb::dbGroup_create $region clock_unit]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_clock* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "macros: $members clock unit cells fenced at ($centre_x, $centre_y)"

write_db $build/macros.odb
