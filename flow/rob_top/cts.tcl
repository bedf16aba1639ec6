source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
read_corner_views $build/place.odb
set block [ord::get_db_block]

# BRANCHES
# Each mux output drives buffers that start separate branches, so that each group of sinks can be brought to
# its own insertion delay. The dividers hang on an early branch with their lockup latch, exempt from the
# clk_core target.
set ports [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "rob_port"} continue; set inst }]
set srams [lmap inst [$block getInsts] { if {![string match fakeram* [[$inst getMaster] getName]]} continue; set inst }]
set dividers [lmap inst [$block getInsts] { if {![string match u_clock.u_div_* [$inst getName]]} continue; set inst }]
set divider_outputs [lmap inst $dividers { [$inst findITerm QN] getNet }]
set divider_lockups [lmap inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm D] getNet] ni $divider_outputs} continue
    set inst
}]

# The SRAM clock pins leave the tree for now. Put on the tree with the partitions, they were clocked well
# before the registers that they exchange data with.
set sram_clocks [clock_pins $srams clk]
foreach iterm $sram_clocks {
    $iterm disconnect
}

set core_root [mux_output u_mux_core]
clock_branch $core_root clk_core_registers [lsearch -all -inline -not -exact [$core_root getITerms] [$core_root getFirstOutput]]
clock_branch $core_root clk_core_dividers [clock_pins [concat $dividers $divider_lockups] CLK]
clock_branch $core_root clk_core_ports [clock_pins $ports clk_core]
set half_root [mux_output u_mux_half]
clock_branch $half_root clk_half_registers [lsearch -all -inline -not -exact [$half_root getITerms] [$half_root getFirstOutput]]
clock_branch $half_root clk_half_ports [clock_pins $ports clk_half]
set quarter_root [mux_output u_mux_quarter]
clock_branch $quarter_root clk_quarter_registers [lsearch -all -inline -not -exact [$quarter_root getITerms] [$quarter_root getFirstOutput]]

# DIVIDED ROOTS
# The divided roots lie behind the divider flops, their output inverters and the muxes. These become LVT cells
# of the same size, so that the divided trees start early enough to reach the partition pins at their target.
set db [ord::get_db]
set root_cells [concat $dividers [lmap net [list $core_root $half_root $quarter_root] { [$net getFirstOutput] getInst }]]
foreach net $divider_outputs {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            lappend root_cells [$iterm getInst]
        }
    }
}
foreach inst $root_cells {
    set name [[$inst getMaster] getName]
    set fast [$db findMaster [regsub {_R$} $name _L]]
    if {$fast ne "NULL" && $fast ne [$inst getMaster]} {
        $inst swapMaster $fast
        puts "clocks: [$inst getName] now [$fast getName]"
    }
}
detailed_placement

# TREES
# The pins' nets get trunks, and each branch its own tree. The time behind the partitions' pins is left out,
# because the branches are brought to their targets by hand below.
# The dividers' branch has four sinks beside its buffer and needs no tree.
set branches {clk_core_ports clk_core_registers clk_half_ports clk_half_registers clk_quarter_registers}
clock_tree_synthesis -clk_nets [concat {clk_core scan_clk} $branches] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -max_skew $clock_max_skew -no_insertion_delay

# SRAM CLOCKS
# Each SRAM gets a buffer of its own, fed from the input of the nearest leaf of the clk_core register tree, so
# that it is clocked with the registers and adds no wire to that leaf's flops. Fed from the leaf's output, the
# SRAMs came 59 ps (SS) and 31 ps (FF) after the registers, and their inputs took 3,803 hold buffers against
# the SRAMs' 50 ps hold time (run hold-budget-1), while reads kept over 100 ps of setup slack.
set leaves [lmap inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_core_registers [$inst getName]]} continue
    set inst
}]
foreach iterm $sram_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 1 [lmap inst $leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        list $inst [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    }]] 0 0]
    set name "[string map {. _} [[$iterm getInst] getName]]_clock"
    clock_branch [[$nearest findITerm A] getNet] $name [list $iterm] $sram_clock_buffer
    [$block findInst ${name}_buffer] setLocation $x $y
    puts "clocks: [[$iterm getInst] getName] clocked from [$nearest getName]"
}
detailed_placement

# INSERTION DELAY
# The trees are as short as the builder can make them. Buffers at the root of each branch then bring its mean
# arrival at SS to the target, the dividers' branch aside.
# The planned latencies that the constraints give before the tree would stay on their pins.
unset_clock_latency [all_clocks]
unset_clock_latency [get_pins {u_port*/clk_core u_port*/clk_half}]
unset_clock_latency [get_pins -of_objects [get_cells u_clock.u_div_*] -filter "direction == input && name == CLK"]
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_clock_targets slow
# Estimated with the router's settings, each branch came out this much earlier than on the extracted wires of
# release 1.0 (run hold-budget-1), so each aims that much below its target.
set routing_gain {registers_core -9.0 registers_quarter -11.0 registers_half -16.0 ports_core -22.0 ports_half -25.0}
set core_target [expr {$core_insertion + [dict get $routing_gain registers_core]}]
set quarter_target [expr {$divided_insertion + [dict get $routing_gain registers_quarter]}]
set half_target [expr {$divided_insertion + [dict get $routing_gain registers_half]}]
set port_core_target [expr {$core_insertion - $port_core_latency + [dict get $routing_gain ports_core]}]
set port_half_target [expr {$divided_insertion - $port_half_latency + [dict get $routing_gain ports_half]}]
balance_branch clk_core_registers $core_target {mean_clock_arrival clk_core slow}
balance_branch clk_core_ports $port_core_target {max_pin_arrival clk_core slow}
balance_branch clk_quarter_registers $quarter_target {mean_clock_arrival clk_quarter slow}
balance_branch clk_half_registers $half_target {mean_clock_arrival clk_half slow}
balance_branch clk_half_ports $port_half_target {max_pin_arrival clk_half slow}

# The port branches are balanced on their latest pin, and each other pin is then delayed to the target, so
# that the offset between the two pins of a partition holds in every partition.
trim_pins clk_core $port_core_target
trim_pins clk_half $port_half_target
detailed_placement

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which exists only now.
read_timing
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_targets $corner
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# SHIFT CLOCK OFFSET
# In shift the divided trees take scan_clk without the divider stage, so their registers and the partitions'
# clk_half pins were clocked well before the clk_core ones (a partition's clk_half pin 76 ps before its clk_core
# pin at FF, run top-checks-2), while the partition's shift constraints take both pins as one clock. A chain of
# buffers on the scan clock's way into each divided mux delays that tree in shift alone. The register lists are
# taken in func, before the shift scenes time every register on scan_clk.
set core_registers [get_pins -quiet [lsearch -all -inline -not -glob \
    [lmap pin [all_registers -clock clk_core -edge_triggered -clock_pins] { get_full_name $pin }] u_clock.u_div_*]]
set quarter_registers [all_registers -clock clk_quarter -edge_triggered -clock_pins]
read_shift_mode
estimate_parasitics -placement
delay_shift_clock u_mux_half {shift_offset [port_pins clk_half] [port_pins clk_core] shift_slow}
delay_shift_clock u_mux_quarter {shift_offset $quarter_registers $core_registers shift_slow}
read_both_modes
estimate_parasitics -placement
report_shift_offsets $core_registers $quarter_registers

# TIMING REPAIR
# Both modes are loaded, so that one hold repair serves func and shift.
repair_timing -setup -setup_margin $setup_margin
repair_hold $tree_hold_margin

# LEGAL PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_stage_timing
report_shift_offsets $core_registers $quarter_registers

write_db $build/cts.odb
write_def $build/cts.def
