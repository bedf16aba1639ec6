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

# PORT BUFFERS
# Every port gets a buffer of its own beside its pin, also one that reaches only partition pins, which are
# buffered inside the partition as well: the top's sign-off reads a partition as a block and asks for a buffer
# at each port that switches. Release 1.0 passed that check only through the hold buffers that its repairs had
# put on those ports (run hold-fix-3). The buffers are kept through the repairs. The scan ports are buffered once
# their chains are stitched. The clock ports get the root buffers of their trees instead, as a buffer here
# would leave an unbuffered wire to the clock unit, out of reach of the tree builder.
proc buffer_ports_to_logic {skip} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match $skip $name]} continue
        if {$name in {clk_core scan_clk}} continue
        if {[string match port_net_* [$net getName]]} continue
        set logic 0
        foreach iterm [$net getITerms] {
            if {[string match port_buffer_* [[$iterm getInst] getName]]} { set logic 0; break }
            set logic 1
        }
        if {!$logic} continue
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set master [[ord::get_db] findMaster [expr {$output ? $::output_port_buffer : $::input_port_buffer}]]
        set suffix [regsub -all {[][]} $name _]
        set buffer [odb::dbInst_create $block $master port_buffer_$suffix]
        set inner [odb::dbNet_create $block port_net_$suffix]
        if {$output} {
            # The logic's net loses the port's name, which the netlist writer would otherwise change, so that
            # netlist and parasitics name it alike.
            $bterm connect $inner
            $net rename port_logic_$suffix
        } else {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        set pin [$bterm getBBox]
        $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr count
    }
    global_connect
    puts "port buffers: $count"
}
buffer_ports_to_logic scan_*

# FIRST PLACEMENT
# Placement also spreads cells where routes crowd, because every east-west route of the crossbar crosses the
# centre of the SRAM band.
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# SCAN CHAINS
stitch_top_chains $scan_chain_count $scan_band_rows
buffer_ports_to_logic {}

# PLACEMENT WITH THE CHAINS
global_placement -incremental -timing_driven -routability_driven -density $place_density -skip_io
estimate_parasitics -placement
puts "global placement:"
report_worst_slack -max
report_tns

# Placement pulls the port buffers toward their logic, so they go back beside their pins for legalization.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_buffer_* [$inst getName]]} continue
    set bterm [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
    }
    set pin [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
}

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
