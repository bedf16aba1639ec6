set check_name CLOCKS
source checks/flat_load.tcl

# TARGETS
# The insertion targets hold at the slow corner and are matched to the neighbours on the same PLL, which are
# held to the same targets. A register within 50 ps of its target is then within the 100 ps skew limit of
# any neighbour register that also keeps within 50 ps, so that a path to a neighbour sees no more skew than
# a path inside one clock.
set insertion_targets {clk_core 595 clk_half 714 clk_quarter 714}
set insertion_tolerance 50
set skew_limit 100
set offset_limit 100
set planned_offsets {clk_core,clk_half 119 clk_core,clk_quarter 119 clk_half,clk_quarter 0}
set clock_order {clk_core clk_half clk_quarter}
set divider_pattern {*u_clock.u_div_*}
set out_dir [setting CHECK_OUT]
file mkdir $out_dir

# Arrivals are taken midway between the late and the early arrival, which removes the 5% derates of the
# SDC and leaves the nominal tree delay.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        give_up arrival "no clock arrival at [get_full_name $pin]"
    }
    expr {($late + $early) / 2.0}
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

proc describe {count least mean most} {
    format "%6d pins, %6.1f / %6.1f / %6.1f ps (least / mean / most), spread %5.1f ps" \
        $count $least $mean $most [expr {$most - $least}]
}

# CLOCK PINS
# Every edge-triggered clock pin is sorted as a register, a divider register on the early branch or a macro.
# The functional run writes the sorting, so that the shift run can split scan_clk by the tree that each
# register hangs on.
set register_file $out_dir/registers_$corner.txt
set groups {}
set arrivals {}
set tree_of {}
if {$mode eq "func"} {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set handle [open $register_file w]
    foreach clock $clocks {
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            if {[string match fakeram* [get_property $cell ref_name]]} {
                set group macros
            } elseif {[string match $divider_pattern $name]} {
                set group dividers
            } else {
                set group registers
            }
            dict lappend groups $clock,$group $name
            dict set arrivals $name [arrival $pin]
            dict set tree_of $name $clock
            puts $handle "$name $clock $group"
        }
    }
    close $handle
} else {
    set handle [open [readable $register_file]]
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 3} {
            give_up clocks "$register_file: cannot read '$line'"
        }
        lassign $line name tree group
        dict set tree_of $name "$tree $group"
    }
    close $handle
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    foreach clock $clocks {
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set name [get_full_name $pin]
            if {![dict exists $tree_of $name]} {
                report FAIL clocks "$name is clocked in $mode mode only"
                continue
            }
            lassign [dict get $tree_of $name] tree group
            dict lappend groups $clock/$tree,$group $name
            dict set arrivals $name [arrival $pin]
        }
    }
}
if {![dict size $groups]} {
    give_up clocks "no register is clocked in $mode mode"
}

# INSERTION AND SKEW
foreach key [lsort [dict keys $groups]] {
    lassign [split $key ,] clock group
    set names [dict get $groups $key]
    set values [lmap name $names { dict get $arrivals $name }]
    lassign [statistics $values] count least mean most
    set text "$mode $corner $clock $group: [describe $count $least $mean $most]"
    if {$group ne "registers"} {
        report INFO insertion "$text, no target"
        continue
    }
    set verdict PASS
    if {$most - $least > $skew_limit} {
        set verdict FAIL
        append text ", over the skew limit of $skew_limit ps"
    }
    report $verdict skew $text

    if {$level eq "rob_top" && $corner eq "slow" && [dict exists $insertion_targets $clock]} {
        set target [dict get $insertion_targets $clock]
        set outside {}
        foreach name $names value $values {
            if {abs($value - $target) > $insertion_tolerance} {
                lappend outside [list $name $value]
            }
        }
        set text [format "%s at %s: target %d ps within %d ps, mean %.1f ps" $clock $corner $target \
            $insertion_tolerance $mean]
        if {[llength $outside]} {
            set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $outside {
                list [lindex $entry 0] [expr {abs([lindex $entry 1] - $target)}]
            }]] 0]
            report FAIL insertion "$text, [llength $outside] registers outside, worst [lindex $worst 0] off by [format %.1f [lindex $worst 1]] ps"
        } else {
            report PASS insertion $text
        }
    }
}

# SLEW ON CLOCK PATHS
# The limit is read from the SDC itself. Without one, there is nothing to measure.
set handle [open $sdc_file]
set sdc_lines [split [read $handle] "\n"]
close $handle
set slew_limits {}
foreach line $sdc_lines {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
        continue
    }
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string is double -strict $word]} {
            set value $word
            break
        }
    }
    if {$value eq ""} {
        give_up slew "$sdc_file: cannot read '$line'"
    }
    set named $clocks
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
        set named [string trim $names]
    }
    foreach clock $named {
        if {$clock ni $clocks} {
            give_up slew "$sdc_file: no clock $clock in $mode mode"
        }
        if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
            dict set slew_limits $clock $value
        }
    }
}
if {![dict size $slew_limits]} {
    report INFO slew "$sdc_file sets no set_max_transition -clock_path, so clock slew is not checked"
} else {
    set checked 0
    set over {}
    set worst {}
    foreach pin [get_pins -hierarchical *] {
        set pin_clocks [get_property $pin clocks]
        if {![llength $pin_clocks]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        foreach clock $pin_clocks {
            set clock [get_name $clock]
            if {![dict exists $slew_limits $clock]} {
                continue
            }
            incr checked
            set limit [dict get $slew_limits $clock]
            if {$slew > $limit} {
                lappend over [list [get_full_name $pin] $clock $slew $limit]
            }
            if {![llength $worst] || $slew > [lindex $worst 2]} {
                set worst [list [get_full_name $pin] $clock $slew $limit]
            }
        }
    }
    if {!$checked} {
        give_up slew "no clock pin found for the limits $slew_limits"
    }
    set text [format "%d clock pins, worst %.1f ps at %s (%s, limit %s ps)" $checked [lindex $worst 2] \
        [lindex $worst 0] [lindex $worst 1] [lindex $worst 3]]
    if {[llength $over]} {
        report FAIL slew "[llength $over] over the limit; $text"
    } else {
        report PASS slew $text
    }
}

# OFFSET AT CROSSING REGISTERS
# A crossing register is one whose D cone starts at a register of another functional clock. The offset is
# the arrival of the slower clock's register less that of the faster one's, and each capture register is
# reported with its worst launch register.
if {$mode eq "func"} {
    set rows {}
    set summary {}
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} {
                continue
            }
            if {[lsearch $clock_order $launch] < [lsearch $clock_order $capture]} {
                set pair $launch,$capture
            } else {
                set pair $capture,$launch
            }
            if {![dict exists $planned_offsets $pair]} {
                give_up offset "no planned offset between $launch and $capture"
            }
            set planned [dict get $planned_offsets $pair]
            set fast [lindex [split $pair ,] 0]
            set ends [find_timing_paths -path_delay max -from [all_registers -clock $launch] \
                -to [all_registers -clock $capture -data_pins] -group_path_count 1000000 -endpoint_path_count 1]
            set captured 0
            set worst {}
            foreach end $ends {
                set endpoint [get_property $end endpoint]
                set cell [get_cells -of_objects $endpoint]
                if {[get_property $endpoint lib_pin_name] ne "D" || [string match fakeram* [get_property $cell ref_name]]} {
                    continue
                }
                set capture_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
                set capture_name [get_full_name $capture_pin]
                if {![dict exists $arrivals $capture_name]} {
                    continue
                }
                set capture_time [dict get $arrivals $capture_name]
                set row {}
                set launches 0
                foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                    set start_name [get_full_name $start]
                    if {![dict exists $tree_of $start_name] || [dict get $tree_of $start_name] ne $launch} {
                        continue
                    }
                    incr launches
                    set launch_time [dict get $arrivals $start_name]
                    if {$fast eq $launch} {
                        set offset [expr {$capture_time - $launch_time}]
                    } else {
                        set offset [expr {$launch_time - $capture_time}]
                    }
                    set deviation [expr {$offset - $planned}]
                    if {![llength $row] || abs($deviation) > abs([lindex $row 4])} {
                        set row [list [file dirname $capture_name] $capture $launch $offset $deviation]
                    }
                }
                if {!$launches} {
                    continue
                }
                incr captured
                lappend row $launches
                lappend rows $row
                if {![llength $worst] || abs([lindex $row 4]) > abs([lindex $worst 4])} {
                    set worst $row
                }
            }
            if {!$captured} {
                if {[llength $ends]} {
                    give_up offset "$launch to $capture has paths but no register could be traced"
                }
                continue
            }
            set text [format "%s to %s: %d capture registers, planned %d ps, worst offset %.1f ps (deviation %+.1f ps) at %s" \
                $launch $capture $captured $planned [lindex $worst 3] [lindex $worst 4] [lindex $worst 0]]
            report [expr {abs([lindex $worst 4]) > $offset_limit ? "FAIL" : "PASS"}] offset "$corner $text"
        }
    }
    if {![llength $rows]} {
        give_up offset "no crossing register found"
    }
    set handle [open $out_dir/offsets_$corner.txt w]
    foreach row [lsort -index 0 $rows] {
        lassign $row name capture launch offset deviation launches
        puts $handle [format "%-8s %-5s %-66s %-11s %-11s %8.1f %+8.1f %4d" $level $corner $name $capture $launch \
            $offset $deviation $launches]
    }
    close $handle
}

if {$failures} {
    puts "CLOCKS FAIL $level $mode $corner: $failures items"
    exit 1
}
puts "CLOCKS PASS $level $mode $corner"
