source flow/rob_port/load.tcl
load_stage $out/synth/rob_port.v

# CELL AREA AFTER SCAN
# Every flop is counted at the area of its scan twin, since the swap follows the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
            incr flops
            break
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_height))}]
puts [format "floorplan: %d cells, %d flops, %.1f um2 after scan, core %.2f x %.2f um (%d rows)" \
    [llength [$block getInsts]] $flops $cell_area $core_width [expr {$rows * $row_height}] $rows]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage floorplan
