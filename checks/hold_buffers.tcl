set check_name HOLD
source checks/flat_load.tcl

# HOLD BUFFERS OF ONE LEVEL, ONE MODE AND ONE CORNER
# Lists every hold buffer of the level's routed netlist (the instances named hold<N> at the level's own
# top, so at the top not those inside the partitions, which are linked in flat only so that paths into
# them are timed) with the stage that inserted it and every timing endpoint in its fan-out. For each pair
# it writes the endpoint's hold slack now, the delay of the level's own hold buffers on its worst hold path,
# and the slack that the path had before repair: slack now less that delay. That is an estimate on the
# final wires: the wires of the removed buffers are taken away with them, and the driver's load is left.
#
# CHECK_HOLD_OUT     output folder; the rows go to <level>.<mode>.<corner>[.flow].tsv
# CHECK_HOLD_DEFS    the stage DEFs in order, as stage=file (cts=.../cts.def groute=.../route.def); a buffer
#                    is given the first stage whose DEF holds it, and one in none of them the final ECO
# CHECK_HOLD_VIEW    signoff (default): the SDC as sign-off reads it, with ::timing_corner set;
#                    flow: as the layout flow loads it, with both corners and no ::timing_corner, which in
#                    the partition's constraints keeps the SS pin offset and the half to core uncertainty
# CHECK_HOLD_PATHS   paths per endpoint searched for the slack before repair (default 8)
#
# The functional session writes the tree of every register (tree_<level>_<corner>.txt) and the shift
# session of the same corner reads it, to tell on which functional tree scan_clk reaches each register.

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

set out_dir [setting CHECK_HOLD_OUT]
set view [setting CHECK_HOLD_VIEW signoff]
set path_count [setting CHECK_HOLD_PATHS 8]
if {$view ni {signoff flow}} {
    give_up setup "CHECK_HOLD_VIEW must be signoff or flow, not '$view'"
}
if {$view eq "flow"} {
    # The flow's sessions load both corners and never set ::timing_corner, so the constraints are read
    # again without it.
    unset ::timing_corner
    read_sdc $sdc_file
}
file mkdir $out_dir
set tag $level.$mode.$corner[expr {$view eq "flow" ? ".flow" : ""}]

# STAGES
# The DEFs are read as text: only the COMPONENTS section's names and cells are needed.
set stage_defs [setting CHECK_HOLD_DEFS]
set stage_of {}
set stage_order {}
foreach entry $stage_defs {
    if {![regexp {^([a-z_]+)=(.+)$} $entry -> stage file]} {
        give_up setup "CHECK_HOLD_DEFS: cannot read '$entry'"
    }
    lappend stage_order $stage
    set handle [open [readable $file]]
    set inside 0
    set found 0
    while {[gets $handle line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            set inside 0
            break
        } elseif {$inside && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
            incr found
            if {![dict exists $stage_of $name]} {
                dict set stage_of $name $stage
            }
        }
    }
    close $handle
    if {$inside} {
        give_up input "$file: the COMPONENTS section does not end"
    }
    report INFO stages "$stage: $found hold buffers in $file"
}
set final_stage eco

# BUFFERS
# Only the level's own instances: at the top a name with a hierarchy separator lies inside a partition.
set buffers [lsort -dictionary [lmap cell [get_cells hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set name
}]]
if {![llength $buffers]} {
    give_up buffers "no hold buffer in the $level netlist"
}
report INFO buffers "[llength $buffers] hold buffers in the $level netlist"
set is_buffer {}
foreach name $buffers {
    dict set is_buffer $name 1
}

# TREES
# A register's tree is the functional clock that reaches it and where it hangs: a partition's clock pin,
# the dividers' early branch, a macro, a latch, or the clock's own register tree.
proc partition_of {name} {
    if {[regexp {^(u_port[0-9]+)/} $name -> instance]} {
        return $instance
    }
    return top
}
set tree_file $out_dir/tree_${level}_$corner.txt
set tree_of {}
if {$mode eq "func"} {
    set handle [open $tree_file w]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set ref [get_property $cell ref_name]
            if {[string match fakeram* $ref]} {
                set group macro
            } elseif {[string match DLL* $ref] || [string match DHL* $ref]} {
                set group latch
            } elseif {[string match {*u_clock.u_div_*} $name]} {
                set group divider
            } elseif {[partition_of $name] ne "top" && $level eq "rob_top"} {
                set group port_pin
            } else {
                set group registers
            }
            set tree $clock[expr {$group eq "registers" ? "" : ":$group"}]
            if {[dict exists $tree_of $name] && [dict get $tree_of $name] ne $tree} {
                dict set tree_of $name [dict get $tree_of $name]+$tree
            } else {
                dict set tree_of $name $tree
            }
        }
    }
    dict for {name tree} $tree_of {
        puts $handle "$name $tree"
    }
    close $handle
    report INFO trees "[dict size $tree_of] registers sorted by tree into $tree_file"
} else {
    set handle [open [readable $tree_file]]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 2} {
            give_up trees "$tree_file: cannot read '$line'"
        }
        dict set tree_of {*}$line
    }
    close $handle
}

proc tree {name is_port} {
    global tree_of
    if {$is_port} {
        return port
    }
    if {[dict exists $tree_of $name]} {
        return [dict get $tree_of $name]
    }
    return none
}

# PATHS
# The level's own hold buffers on a path and their delay: each buffer's cell delay, and the wire between two
# buffers of a chain, both of which go when the buffers go.
# The paths are read from the timer's report, since path objects kept over many searches came back without
# their pins. Each path gives its slack, the delay of the level's own hold buffers on it and their names, its
# endpoint, its startpoint (the instance or the port), whether that is a port, and its two clocks.
proc searched_paths {args} {
    sta::with_output_to_variable text {
        report_checks -path_delay min {*}$args -format full -fields input_pin -digits 3 -no_line_splits
    }
    set paths {}
    set path {}
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
            set path [dict create start $name start_port 0 launch - capture - points {} state start]
            if {[string match "*input port*" $rest]} {
                dict set path start_port 1
            }
            if {[regexp {clocked by (\S+?)\)} $rest -> clock]} {
                dict set path launch $clock
            }
        } elseif {![dict size $path]} {
            continue
        } elseif {[dict get $path state] eq "start" && [regexp {^\s+\((.*)\)\s*$} $line -> rest]} {
            if {[string match "input port*" $rest]} {
                dict set path start_port 1
            }
            if {[regexp {clocked by (\S+)$} $rest -> clock]} {
                dict set path launch $clock
            }
        } elseif {[regexp {^Endpoint: (\S+)(.*)$} $line -> name rest]} {
            dict set path state end
            if {[regexp {clocked by (\S+?)\)} $rest -> clock]} {
                dict set path capture $clock
            }
        } elseif {[dict get $path state] eq "end" && [regexp {^\s+\((.*)\)\s*$} $line -> rest]} {
            if {[regexp {clocked by (\S+)$} $rest -> clock]} {
                dict set path capture $clock
            }
        } elseif {[regexp {^\s*Delay\s+Time\s+Description} $line]} {
            dict set path state data
        } elseif {[dict get $path state] eq "data" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time pin]} {
            dict lappend path points [list $pin $time]
        } elseif {[dict get $path state] eq "data" && [regexp {data arrival time} $line]} {
            dict set path state required
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack\s} $line -> slack]} {
            if {[dict get $path state] ne "required" || ![llength [dict get $path points]]} {
                give_up paths "a path to [lindex [dict get $path points] end 0] could not be read in the report"
            }
            lassign [buffer_delay [dict get $path points]] delay names
            lappend paths [list $slack $delay $names [lindex [dict get $path points] end 0] [dict get $path start] \
                [dict get $path start_port] [dict get $path launch] [dict get $path capture]]
            set path {}
        }
    }
    if {[dict size $path]} {
        give_up paths "the report of find_timing_paths $args ends inside a path"
    }
    return $paths
}

# The level's own hold buffers on a path and their delay: each buffer's cell delay, and the wire between two
# buffers of a chain, both of which go when the buffers go. The points are pins and arrivals.
proc buffer_delay {points} {
    global is_buffer
    set delay 0.0
    set names {}
    set last_arrival 0.0
    set last_was_output 0
    foreach point $points {
        lassign $point pin arrival
        lassign [split $pin /] instance port
        if {[dict exists $is_buffer $instance] && [string first / $pin] == [string last / $pin]} {
            if {$port eq "Y" || ($port eq "A" && $last_was_output)} {
                set delay [expr {$delay + $arrival - $last_arrival}]
            }
            if {$port eq "Y"} {
                lappend names $instance
            }
            set last_was_output [expr {$port eq "Y"}]
        } else {
            set last_was_output 0
        }
        set last_arrival $arrival
    }
    list $delay $names
}

proc pin_kind {start_port end} {
    if {[get_property $end is_port] || $start_port} {
        return port
    }
    set end_cell [get_cells -of_objects $end]
    set ref [get_property $end_cell ref_name]
    set port [get_property $end lib_pin_name]
    if {[string match DLL* $ref] || [string match DHL* $ref]} {
        return lockup
    }
    if {[string match fakeram* $ref]} {
        return macro
    }
    switch -- $port {
        D { return func_D }
        SI { return scan_SI }
        SE { return scan_SE }
    }
    return other_$port
}

# A path crosses a partition's pins where it starts and ends in different partitions (or one in the top),
# and in the partition's own run where it starts or ends at a port.
proc crosses {start start_port end end_port} {
    global level
    if {$level eq "rob_port"} {
        return [expr {$start_port || $end_port ? "yes" : "no"}]
    }
    expr {[partition_of $start] eq [partition_of $end] ? "no" : "yes"}
}

# The worst hold path to each endpoint, and among its worst paths the least slack before repair.
set endpoint_rows {}
proc endpoint_figures {endpoint} {
    global endpoint_rows path_count
    set key [get_full_name $endpoint]
    if {[dict exists $endpoint_rows $key]} {
        return [dict get $endpoint_rows $key]
    }
    set paths [searched_paths -to $endpoint -group_path_count $path_count -endpoint_path_count $path_count \
        -unique_paths_to_endpoint]
    if {![llength $paths]} {
        dict set endpoint_rows $key {}
        return {}
    }
    set worst {}
    set before {}
    foreach path $paths {
        lassign $path slack delay
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst $path
        }
        if {$before eq "" || $slack - $delay < $before} {
            set before [expr {$slack - $delay}]
        }
    }
    lassign $worst slack delay names end_name start start_port launch capture
    set end_port [get_property $endpoint is_port]
    set end_cell [expr {$end_port ? $key : [get_full_name [get_cells -of_objects $endpoint]]}]
    set row [list [format %.1f $slack] [format %.1f $delay] [format %.1f $before] $start $launch $capture \
        [tree $start $start_port] [tree $end_cell $end_port] [pin_kind $start_port $endpoint] \
        [crosses $start $start_port $key $end_port]]
    dict set endpoint_rows $key $row
    return $row
}

# ROWS
set columns {level mode corner view buffer number cell stage endpoint kind launch_clock capture_clock
    launch_tree capture_tree crosses startpoint end_slack end_buffer_delay end_before through_slack
    through_buffer_delay through_before through_buffers setup_slack}
set handle [open $out_dir/$tag.tsv w]
puts $handle [join $columns \t]
set rows 0
set without 0
set unchecked 0
set started [clock seconds]
foreach name $buffers {
    set cell [get_property [get_cells $name] ref_name]
    regexp {[0-9]+$} $name number
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $final_stage}]
    set output [get_pins $name/Y]
    set setup [get_property $output slack_max]
    set setup [expr {[string is double -strict $setup] ? [format %.1f $setup] : "-"}]
    set head [list $level $mode $corner $view $name $number $cell $stage]
    set endpoints [get_fanout -from $output -endpoints_only -flat]
    set endpoints [lmap pin $endpoints {
        if {[get_property $pin is_port] && [get_property $pin direction] ne "output"} continue
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} continue
        set pin
    }]
    if {![llength $endpoints]} {
        incr without
        puts $handle [join [concat $head [lrepeat [expr {[llength $columns] - [llength $head] - 1}] -] $setup] \t]
        incr rows
        continue
    }
    # The worst path through this buffer to each endpoint, and the slack it had before repair.
    set through {}
    foreach path [searched_paths -through $output -to $endpoints -group_path_count 1000000 \
            -endpoint_path_count $path_count -unique_paths_to_endpoint] {
        lassign $path slack delay names key
        set before [expr {$slack - $delay}]
        if {![dict exists $through $key] || $before < [lindex [dict get $through $key] 2]} {
            dict set through $key [list $slack $delay $before [llength $names]]
        }
    }
    foreach endpoint $endpoints {
        set key [get_full_name $endpoint]
        set figures [endpoint_figures $endpoint]
        if {![llength $figures]} {
            incr unchecked
            set figures [lrepeat 10 -]
        }
        lassign $figures slack delay before start launch capture launch_tree capture_tree kind crosses
        if {[dict exists $through $key]} {
            lassign [dict get $through $key] t_slack t_delay t_before t_count
            set t_row [list [format %.1f $t_slack] [format %.1f $t_delay] [format %.1f $t_before] $t_count]
        } else {
            set t_row [list - - - -]
        }
        puts $handle [join [concat $head [list $key $kind $launch $capture $launch_tree $capture_tree $crosses \
            $start $slack $delay $before] $t_row [list $setup]] \t]
        incr rows
    }
}
close $handle

set stages {}
foreach name $buffers {
    dict incr stages [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $final_stage}]
}
report INFO stages [join [lmap {stage count} $stages { list $stage $count }] ", "]
report INFO rows "$rows rows for [llength $buffers] buffers, [dict size $endpoint_rows] endpoints, $without buffers\
    with no endpoint, $unchecked pairs with no hold check, [expr {[clock seconds] - $started}] s"
report PASS written $out_dir/$tag.tsv
if {$failures} {
    puts "HOLD FAIL $level $mode $corner $view: $failures items"
    exit 1
}
puts "HOLD PASS $level $mode $corner $view"
