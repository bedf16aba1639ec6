source flow/rob_top/settings.tcl
read_views
read_verilog $build/synth/rob_top.v
link_design rob_top
read_timing

# CORE SIZE
# The width is the row of eight partitions. The height is the stack of the south strip, the partitions, the
# crossbar channel and the SRAM band, and the channel takes what the die area budget leaves.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rob_port"} {
        set port_master [$inst getMaster]
        break
    }
}
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]
set port_pitch [expr {ceil(($port_width + $port_channel) / $macro_grid - 1e-6) * $macro_grid}]
set row_width [expr {8 * $port_pitch - ($port_pitch - $port_width)}]
set core_width [expr {ceil(($row_width + 2 * $port_row_end) / $macro_grid) * $macro_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {floor($die_area_budget / $die_width / $row_height) * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin}]
set port_to_band [expr {$core_height - $south_strip_rows * $row_height - $port_height - $bank_height - $band_north_margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2, %.2f:1), channel %.2f um" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {$die_width / $die_height}] $port_to_band]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
