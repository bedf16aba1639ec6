source flow/rob_top/settings.tcl
source flow/rob_top/stitch.tcl
read_views
read_db $build/power.odb
read_timing

# WIRE MODEL
# Signals use M2 to M7, clocks M4 to M7. Clock wires are estimated on M5, whose resistance is far below the
# platform's average clock wire.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# FIRST PLACEMENT
# Placement also spreads cells where routes crowd, because every east-west route of the crossbar crosses the
# centre of the SRAM band.
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# SCAN CHAINS
stitch_top_chains $scan_chain_count $scan_band_rows

# PLACEMENT WITH THE CHAINS
global_placement -incremental -timing_driven -routability_driven -density $place_density -skip_io
estimate_parasitics -placement
puts "global placement:"
report_worst_slack -max
report_tns

# DESIGN REPAIR
# Slew, capacitance and fanout are repaired before the paths are judged, because the netlist comes from
# synthesis with unbuffered high-fanout enables.
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
puts "after design repair:"

# REPORTS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "utilization: %.1f %% of a %.0f um2 core (cells, taps and macros)" [expr {100 * $used / $core_area}] $core_area]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place.odb
write_def $build/place.def
