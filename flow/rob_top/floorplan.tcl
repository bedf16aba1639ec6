source flow/rob_top/settings.tcl
read_views
read_verilog $build/synth/rob_top.v
link_design rob_top
read_timing

# AREA
# Utilization is counted over the core as sign-off counts it: top cells, SRAMs and partition outlines. Each
# register is counted at the size of its scan twin, which replaces it after the floorplan.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set port_master ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq "rob_port"} { set port_master $master }
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { set master $twin }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# CORE SIZE
# The height is the stack of the south strip, the partitions, the crossbar row and the SRAM band. The width then
# follows from the utilization.
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]
set core_height [expr {$south_strip_rows * $row_height + $port_height + $port_to_band + $bank_height + $band_north_margin}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $macro_grid) * $macro_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: top cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
