set check_name FLAT
source checks/flat_load.tcl

# The partition's crossings may come out this much worse flat than in its own run. The partition run takes
# the slew at its clock and data pins from its SDC's driving cell, and the flat run from the top's tree and
# wires.
set crossing_margin 5.0

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

proc worst_path {check args} {
    set ends [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    list [format %.1f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]
}

proc registers_in {instance clock} {
    set registers [all_registers -clock $clock]
    if {$instance eq ""} {
        return $registers
    }
    set inside {}
    foreach register $registers {
        if {[string match $instance/* [get_full_name $register]]} {
            lappend inside $register
        }
    }
    return $inside
}

# WHOLE DESIGN
foreach {check name} {max setup min hold} {
    set worst [ps [sta::worst_slack_cmd $check]]
    set total [ps [sta::total_negative_slack_cmd $check]]
    set text "$mode $corner WNS $worst ps, TNS $total ps"
    set path [worst_path $check]
    if {[llength $path]} {
        append text ", worst path [lindex $path 0] ps from [lindex $path 1] to [lindex $path 2]"
    }
    if {$worst eq "" || ![string is double -strict $worst]} {
        report FAIL $name "$mode $corner: no slack could be read"
    } elseif {$worst < 0} {
        report FAIL $name $text
    } else {
        report PASS $name $text
    }
}

# PARTITION CROSSINGS
# The partition run alone writes its own worst crossing slacks, and the flat run of the top compares every
# instance with them.
if {$mode eq "func"} {
    set result_file [setting CHECK_RESULT ""]
    set reference {}
    if {$level eq "rob_top"} {
        set reference_file [readable [setting CHECK_REFERENCE]]
        set handle [open $reference_file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^(\S+)\s+(setup|hold)\s+(-?[0-9.]+)$} $line -> direction check slack]} {
                dict set reference $direction,$check $slack
            } elseif {[string trim $line] ne ""} {
                give_up crossing "$reference_file: cannot read '$line'"
            }
        }
        close $handle
    }
    set results {}
    set instances [expr {$level eq "rob_top" ? $partitions : [list ""]}]
    foreach instance $instances {
        foreach {launch capture direction} {clk_core clk_half core_to_half clk_half clk_core half_to_core} {
            set from [registers_in $instance $launch]
            set to [registers_in $instance $capture]
            foreach {check name} {max setup min hold} {
                set where [expr {$instance eq "" ? $level : $instance}]
                set path [worst_path $check -from $from -to $to]
                if {![llength $path]} {
                    report FAIL crossing "$where $direction $name: no path found"
                    continue
                }
                lassign $path slack start end
                set text [format "%-8s %-12s %-5s %7.1f ps" $where $direction $name $slack]
                set verdict PASS
                if {$slack < 0} {
                    set verdict FAIL
                }
                if {$level eq "rob_top"} {
                    if {![dict exists $reference $direction,$name]} {
                        give_up crossing "the partition run gave no $direction $name slack"
                    }
                    set own [dict get $reference $direction,$name]
                    append text [format ", partition run %7.1f ps, least %7.1f ps" $own [expr {$own - $crossing_margin}]]
                    if {$slack < $own - $crossing_margin} {
                        set verdict FAIL
                    }
                } else {
                    lappend results "$direction $name $slack"
                }
                report $verdict crossing "$text, $start to $end"
            }
        }
    }
    if {$level eq "rob_port" && $result_file ne ""} {
        set handle [open $result_file w]
        puts $handle [join $results "\n"]
        close $handle
    }
}

# INSIDE THE PARTITIONS
# The worst paths that end inside a partition, and in shift the offset of each partition's two clock pins,
# which the partition's shift constraints take as one clock. The offset is taken on early arrivals, since
# scan_clk also reaches the divided trees as data through the dividers, which gives late arrivals there that
# no register is clocked by.
if {$level eq "rob_top"} {
    set inside_names [lsearch -all -inline -glob [lmap pin [all_registers -data_pins] { get_full_name $pin }] u_port*/*]
    if {![llength $inside_names]} {
        give_up inside "no register data pin found inside the partitions"
    }
    set inside [get_pins $inside_names]
    foreach {check name} {max setup min hold} {
        set path [worst_path $check -to $inside]
        if {![llength $path]} {
            report FAIL inside "$mode $corner $name: no path ends inside a partition"
            continue
        }
        lassign $path slack start end
        report INFO inside "$mode $corner $name worst $slack ps from $start to $end"
    }
    if {$mode eq "shift"} {
        foreach instance $partitions {
            set arrival {}
            foreach pin {clk_core clk_half} {
                set loads [get_pins -quiet -of_objects [get_nets $instance/$pin] -filter "direction == input"]
                set early ""
                foreach load $loads {
                    sta::with_output_to_variable text { report_arrival -digits 3 $load }
                    if {[regexp {\(scan_clk \^\) r ([-0-9.]+):[-0-9.]+} $text -> early]} {
                        break
                    }
                }
                if {$early eq ""} {
                    give_up inside "no scan_clk arrival found at the loads of $instance/$pin"
                }
                dict set arrival $pin $early
            }
            report INFO inside [format "%s %s clock pin offset %.1f ps (clk_half less clk_core, early arrival at a first load)" \
                $instance $corner [expr {[dict get $arrival clk_half] - [dict get $arrival clk_core]}]]
        }
    }
}

if {$failures} {
    puts "FLAT FAIL $level $mode $corner: $failures items"
    exit 1
}
puts "FLAT PASS $level $mode $corner"
