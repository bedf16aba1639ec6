# Reads a stage's database with the slow and the fast libraries, so that repairs see setup at SS and hold
# at both corners. Each corner is a scene with a mode of its own, because the SDC gives clk_half the pin offset
# of one corner: with both corners under one set of constraints, the fast scene took the SS offset of 119 ps in
# place of 65 ps and asked every clk_core to clk_half path for 54 ps more delay than sign-off does.
set scene_corners {slow SS fast FF}

proc load_corners {database} {
    global tech_lef cell_lefs dont_use platform min_routing_layer max_routing_layer clock_layer
    global clock_routing_layers scene_corners
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach {scene lib_corner} $scene_corners {
        foreach lib [corner_libs $lib_corner] {
            read_liberty $lib
        }
    }
    read_db $database
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
    foreach {scene lib_corner} $scene_corners {
        set_mode func_$scene
        define_scene $scene -mode func_$scene -liberty [corner_libs $lib_corner]
    }
    read_constraints
    source $platform/setRC.tcl
    set_dont_use $dont_use

    # The platform estimates clock wires at 51 ohm/um, but the trees are routed on M5 at 19 ohm/um.
    set_wire_rc -clock -layer $clock_layer

    # Settings that only this router has stand with the tool files. They come last, since its extraction
    # rules replace the wire values above.
    if {[info exists ::env(LAYOUT_SETTINGS)]} {
        source $::env(LAYOUT_SETTINGS)
    }
}

# Reads the functional constraints into the mode of each corner, with that corner's pin offset.
proc read_constraints {} {
    global scene_corners
    foreach {scene lib_corner} $scene_corners {
        set_mode func_$scene
        set ::timing_corner $lib_corner
        read_sdc constraints/rob_port.func.sdc
    }
    unset ::timing_corner
}

proc repair_hold {margin} {
    global hold_cells
    set cells [get_lib_cells $hold_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $cells
}

proc report_stage_timing {} {
    report_design_area
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full
    report_checks -path_delay min -group_path_count 3 -format full
    foreach corner {slow fast} {
        report_clock_latency -corner $corner
        report_checks -corner $corner -path_delay min_max -format end
    }
    report_wns
    report_tns
    report_worst_slack -min
}

proc report_crossings {} {
    foreach {launch capture} {clk_core clk_half clk_half clk_core} {
        foreach check {max min} {
            report_checks -path_delay $check -from [all_registers -clock $launch] \
                -to [all_registers -clock $capture] -format full
        }
    }
}

# Mean register arrival of each clock, and how far the clk_half registers lag clk_core beyond the offset at
# the pins.
proc report_clock_balance {} {
    global clock_pin_offsets
    foreach corner {slow fast} {
        set core [mean_clock_arrival clk_core $corner]
        set half [mean_clock_arrival clk_half $corner]
        puts [format "balance: %s clk_core %.1f ps, clk_half %.1f ps, lag %.1f ps" $corner $core $half \
            [expr {$half - $core - [dict get $clock_pin_offsets $corner]}]]
    }
}
