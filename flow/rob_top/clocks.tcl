# Output net of the gate of a clock mux in the clock unit.
proc mux_output {mux} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_clock.$mux/*" [$inst getName]] && [string match OA* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "clocks: no gate found in $mux"
}

# Moves the given clock pins from their net onto a new net, driven by a buffer on the old net beside the driver.
# The net takes the name, and the buffer the name with _buffer, since a netlist can't give both one name.
proc clock_branch {root name iterms {cell ""}} {
    global branch_buffer
    if {$cell eq ""} {
        set cell $branch_buffer
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
    [$buffer findITerm A] connect $root
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation {*}[[[$root getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return $net
}

proc clock_pins {instances pin} {
    lmap inst $instances { $inst findITerm $pin }
}

# Mean clock arrival at the given pins in ps, midway between early and late, or early alone, at one corner.
proc mean_pin_arrival {pins corner {clock {clk_\w+}} {edge mean}} {
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\(($clock) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> clock_name early late]} {
            set total [expr {$total + ($edge eq "early" ? $early : ($early + $late) / 2)}]
            incr count
        }
    }
    if {$count == 0} {
        return 0.0
    }
    expr {$total / $count}
}

proc port_pins {pin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rob_port"} {
            lappend pins [get_pins "[$inst getName]/$pin"]
        }
    }
    return $pins
}

# Arrival of each clock where the targets are set, and the offset of the two pins of each partition.
proc report_clock_targets {corner} {
    global core_insertion divided_insertion port_core_latency port_half_latency
    set core [mean_clock_arrival clk_core $corner]
    set half [mean_clock_arrival clk_half $corner]
    set quarter [mean_clock_arrival clk_quarter $corner]
    set port_core [mean_pin_arrival [port_pins clk_core] $corner clk_core]
    set port_half [mean_pin_arrival [port_pins clk_half] $corner clk_half]
    puts [format "clocks: %s registers clk_core %.1f ps, clk_half %.1f ps, clk_quarter %.1f ps" $corner $core $half $quarter]
    foreach clock {clk_core clk_half clk_quarter} {
        lassign [clock_spread $clock $corner] early late
        puts [format "clocks: %s %s registers from %.1f to %.1f ps, skew %.1f ps" $corner $clock $early $late [expr {$late - $early}]]
    }
    puts [format "clocks: %s partition pins clk_core %.1f ps, clk_half %.1f ps" $corner $port_core $port_half]
    if {$corner eq "slow"} {
        puts [format "clocks: targets clk_core %.1f ps, divided %.1f ps, partition pins %.1f and %.1f ps" \
            $core_insertion $divided_insertion [expr {$core_insertion - $port_core_latency}] \
            [expr {$divided_insertion - $port_half_latency}]]
    }
    foreach core_pin [port_pins clk_core] half_pin [port_pins clk_half] {
        set offset [expr {[mean_pin_arrival [list $half_pin] $corner clk_half] - [mean_pin_arrival [list $core_pin] $corner clk_core]}]
        puts [format "clocks: %s %s pin offset %.1f ps" $corner [get_full_name [$core_pin instance]] $offset]
    }
}

# Place of an instance or of a pin, in microns.
proc inst_location {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Latest and earliest register of a clock at one corner, the dividers aside.
proc clock_spread {clock corner} {
    set times {}
    set block [ord::get_db_block]
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {[string match u_clock.u_div_* $name] || [[[$block findInst $name] getMaster] isBlock]} continue
        lappend times [mean_pin_arrival [list $pin] $corner $clock]
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Delays a branch by buffers at its root until its arrival at SS reaches the target: whole steps of the coarse
# buffer first, then the fine one to within half its step. A step is taken as measured on the last buffers.
proc balance_branch {net target measure} {
    global balance_buffers balance_buffer_limit
    set added {}
    set location [inst_location [[[[ord::get_db_block] findNet $net] getFirstOutput] getInst]]
    estimate_parasitics -placement
    set now [uplevel #0 $measure]
    dict for {cell nominal} $balance_buffers {
        set finish [expr {$cell eq [lindex $balance_buffers end-1] ? $nominal / 2 : $nominal}]
        set step 0.0
        while {$target - $now > $finish && [llength $added] < $balance_buffer_limit} {
            set wanted [expr {$step > 0 && $cell ne [lindex $balance_buffers end-1] ? int(($target - $now - $finish) / $step) + 1 : 1}]
            for {set index 0} {$index < $wanted} {incr index} {
                lappend added [insert_buffer -net $net -buffer_cell $cell -location $location \
                    -buffer_name ${net}_balance -net_name ${net}_delay]
            }
            detailed_placement
            estimate_parasitics -placement
            set last $now
            set now [uplevel #0 $measure]
            set step [expr {max($nominal, ($now - $last) / $wanted)}]
            puts [format "balance: %s at %.1f ps after %d buffers of %s" $net $now [llength $added] $cell]
        }
    }
    if {[llength $added] > 0} {
        set_dont_touch $added
    }
    puts [format "balance: %s at %.1f ps after %d buffers, target %.1f ps" $net $now [llength $added] $target]
}

# Delays single partition pins of a clock, each to within half a fine step of the target.
proc trim_pins {clock target} {
    global balance_buffers
    lassign [lrange $balance_buffers end-1 end] cell step
    foreach pin [port_pins $clock] {
        set now [mean_pin_arrival [list $pin] slow $clock]
        set added 0
        set location [inst_location [[ord::get_db_block] findITerm [get_full_name $pin]]]
        while {$target - $now > $step / 2 && $added < 8} {
            set_dont_touch [insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
                -buffer_name clock_trim -net_name clock_trim_net]
            incr added
            detailed_placement
            estimate_parasitics -placement
            set now [mean_pin_arrival [list $pin] slow $clock]
        }
        puts [format "trim: %s at %.1f ps after %d buffers" [get_full_name $pin] $now $added]
    }
}

proc max_pin_arrival {clock corner} {
    tcl::mathfunc::max {*}[lmap pin [port_pins $clock] { mean_pin_arrival [list $pin] $corner $clock }]
}

proc report_stage_timing {} {
    report_design_area
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -format end
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay min_max -format end
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Adds shift mode as two more scenes beside func, so that a repair sees both modes. In shift the divided trees
# skip the dividers and clock their registers up to 170 ps before the clk_core registers. The first set_mode
# drops the constraints read so far, so func is read again.
proc read_shift_mode {} {
    set_mode func
    read_sdc constraints/rob_top.func.sdc
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat [cell_libs SS] $::sram_libs [list $::port_slow_lib]]
    define_scene shift_fast -mode shift -liberty [concat [cell_libs FF] $::sram_libs [list $::port_fast_lib]]
    read_sdc constraints/rob_top.shift.sdc
    set_mode func
}

proc repair_hold {margin} {
    set cells [get_lib_cells $::hold_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $cells
}

# Delays scan_clk on its way into a clock mux by a chain of buffers, until the measure, taken in shift at SS,
# is no longer below zero. The functional clocks do not pass the chain. A divided tree left a few ps ahead of
# the clk_core side took the partitions' egress outputs 0.2 ps short of hold in shift at FF (run hold-fix-3),
# since the shift budgets of the ports are referred to the clk_core side.
proc delay_shift_clock {mux measure} {
    set gate [[[mux_output $mux] getFirstOutput] getInst]
    set scan_inputs {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match *scan_clk* [[$driver getInst] getName]]} {
            lappend scan_inputs $iterm
            set net [$iterm getNet]
        }
    }
    if {![llength $scan_inputs]} {
        error "clocks: no scan clock input found at [$gate getName]"
    }
    set now [uplevel #0 $measure]
    set count 0
    while {$now < 0 && $count < $::shift_delay_limit} {
        set net [clock_branch $net ${mux}_shift_delay_$count $scan_inputs $::shift_delay_buffer]
        set_dont_touch [get_cells ${mux}_shift_delay_${count}_buffer]
        incr count
        detailed_placement
        estimate_parasitics -placement
        set now [uplevel #0 $measure]
    }
    puts [format "shift: %s scan clock delayed by %d buffers, offset %.1f ps at SS" $mux $count $now]
}

# Mean shift-mode arrival of the given pins less that of the reference pins, at one scene. The early arrival
# is taken, because scan_clk also reaches the divided trees as data, through the divider registers and the
# muxes' consensus term, and the late arrival there is that data's (592 ps against 311 ps for the clock at a
# partition's clk_half pin at SS, run hold-fix-2).
proc shift_offset {pins reference scene} {
    expr {[mean_pin_arrival $pins $scene scan_clk early] - [mean_pin_arrival $reference $scene scan_clk early]}
}

# Reads both modes' constraints again, once the scenes exist, so that port budgets follow a changed tree.
proc read_both_modes {} {
    set_mode shift
    read_sdc constraints/rob_top.shift.sdc
    set_mode func
    read_timing
}

# Shift-mode offset of each partition's clk_half pin from its clk_core pin, and of the divided trees' registers
# from the clk_core registers.
proc report_shift_offsets {core_registers quarter_registers} {
    foreach scene {shift_slow shift_fast} {
        foreach core_pin [port_pins clk_core] half_pin [port_pins clk_half] {
            puts [format "shift: %s %s pin offset %.1f ps" $scene [get_full_name [$core_pin instance]] \
                [shift_offset [list $half_pin] [list $core_pin] $scene]]
        }
        puts [format "shift: %s clk_quarter registers %.1f ps from clk_core registers" $scene \
            [shift_offset $quarter_registers $core_registers $scene]]
    }
}

# Placement state of every cell, to find what a repair or a legalization changed.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Takes the wires off every net that meets a new, resized or moved cell, so that the router draws it again, and
# returns the number of such nets.
proc unroute_changed {before} {
    set block [ord::get_db_block]
    set touched {}
    dict for {name state} [cell_states] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $touched]
}
