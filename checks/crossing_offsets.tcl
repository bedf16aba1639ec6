# PLANNED OFFSETS
# The divided clocks lag clk_core by the difference of the two insertion delays, which shrinks with the
# cell delays at the faster corners. Each corner is held to its own planned offset, because against the
# 119 ps of SS a fast tree that is exactly on plan would already show -54 ps. The offset must also stay
# inside the one core period that every crossing is timed in, so at FF the band is 0 to 165 ps: a divided
# clock ahead of clk_core would turn the free hold margin of every slow-to-fast crossing into a race at the
# aligned edge. The flat load reads the slow and fast libraries only, so typical is not measured.
#   corner   planned (ps)  tolerance (ps)
set offset_plan {
    slow     119           100
    typical  90            100
    fast     65            100
}
set core_period 1000

set directions {
    core_to_half    clk_core    clk_half
    half_to_core    clk_half    clk_core
    core_to_quarter clk_core    clk_quarter
    quarter_to_core clk_quarter clk_core
}

set step [expr {[info exists env(CHECK_STEP)] ? $env(CHECK_STEP) : ""}]
if {$step ni {measure report}} {
    puts "FAIL setup        CHECK_STEP must be measure or report, not '$step'"
    puts "OFFSETS FAIL"
    exit 1
}

# MEASURE
# One session of the timer holds the flat top at one corner. It writes the clock arrival at both ends of every
# register pair that crosses between clk_core and a divided clock, and the report step judges them.
if {$step eq "measure"} {
    set check_name OFFSETS
    source checks/flat_load.tcl
    if {$level ne "rob_top" || $mode ne "func"} {
        give_up setup "offsets are measured on the flat top in func mode, not on $level in $mode"
    }
    set pairs_file [setting CHECK_PAIRS]
    file delete $pairs_file

    # The routed files are named by content as well, because each new layout keeps the same file names.
    set inputs [list top_netlist $top_netlist top_spef $top_spef port_netlist $port_netlist \
        port_spef $port_spef sdc $sdc_file]
    set input_lines {}
    foreach {role path} $inputs {
        set digest [string range [lindex [exec sha256sum [readable $path]] 0] 0 11]
        lappend input_lines "input $role $path $digest"
        report INFO inputs "$role $path (sha256 $digest)"
    }
    report INFO inputs "flat top: the top's routed netlist and SPEF, with its routed partition netlist and SPEF\
        read into each of $partitions"

    # Arrivals are taken midway between the late and the early arrival, which removes the 5% derates of the
    # SDC and leaves the nominal tree delay.
    set clock_of {}
    foreach clock {clk_core clk_half clk_quarter} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set clock_of [get_full_name $pin] $clock
        }
    }
    set arrivals {}
    proc arrival {pin name} {
        global arrivals
        if {![dict exists $arrivals $name]} {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                give_up arrival "no clock arrival at $name"
            }
            dict set arrivals $name [expr {($late + $early) / 2.0}]
        }
        dict get $arrivals $name
    }

    # A crossing endpoint is a data pin whose worst path starts at a register of the other clock, and its
    # launch registers are every register of that clock in its fan-in. Scan inputs count too, because the
    # chains are timed in func mode as well.
    set lines $input_lines
    foreach {direction launch capture} $directions {
        set ends [find_timing_paths -path_delay max -from [all_registers -clock $launch] \
            -to [all_registers -clock $capture -data_pins] -group_path_count 1000000 -endpoint_path_count 1]
        lappend lines "section $direction $launch $capture"
        set pairs {}
        set captures {}
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            set cell [get_cells -of_objects $endpoint]
            set capture_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
            set capture_name [get_full_name $capture_pin]
            if {[llength $capture_pin] != 1 || ![dict exists $clock_of $capture_name] ||
                    [dict get $clock_of $capture_name] ne $capture} {
                give_up trace "[get_full_name $endpoint] is not on a $capture register"
            }
            set capture_register [get_full_name $cell]
            set capture_input [get_property $endpoint lib_pin_name]
            set capture_time [arrival $capture_pin $capture_name]
            set launches 0
            foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
                set start_name [get_full_name $start]
                if {![dict exists $clock_of $start_name] || [dict get $clock_of $start_name] ne $launch} {
                    continue
                }
                incr launches
                set launch_register [get_full_name [get_cells -of_objects $start]]
                set key "$launch_register $capture_register"
                if {[dict exists $pairs $key]} {
                    set pair [dict get $pairs $key]
                    dict set pairs $key [lreplace $pair 2 2 "[lindex $pair 2],$capture_input"]
                } else {
                    dict set pairs $key [list $launch_register $capture_register $capture_input \
                        [format %.1f [arrival $start $start_name]] [format %.1f $capture_time]]
                }
            }
            if {!$launches} {
                give_up trace "[get_full_name $endpoint] has a $launch path but no $launch register in its fan-in"
            }
            dict set captures $capture_register 1
        }
        foreach pair [dict values $pairs] {
            lappend lines "pair [join $pair]"
        }
        lappend lines "end $direction [dict size $pairs] [dict size $captures]"
        report INFO pairs "$corner $direction: [dict size $pairs] pairs at [dict size $captures] capture registers"
    }

    if {$failures} {
        puts "OFFSETS FAIL $corner: $failures items"
        exit 1
    }
    set handle [open $pairs_file w]
    puts $handle "offsets $corner"
    puts $handle [join $lines "\n"]
    close $handle
    puts "OFFSETS MEASURED $corner: $pairs_file"
    exit 0
}

# REPORT
set failures 0
proc verdict {verdict item text} {
    puts [format "%-4s %-12s %s" $verdict $item $text]
    incr ::failures [expr {$verdict eq "FAIL"}]
}

foreach name {CHECK_OUT CHECK_CORNERS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL setup        $name is not set"
        puts "OFFSETS FAIL"
        exit 1
    }
}
set out_dir $env(CHECK_OUT)
set corners $env(CHECK_CORNERS)
set report_file $out_dir/crossing_offsets.rpt
file delete $report_file

proc unit_of {register} {
    if {[regexp {^(u_port[0-9]+)/} $register -> unit]} {
        return $unit
    }
    if {[regexp {^(u_core\.[^.]+)} $register -> unit]} {
        return $unit
    }
    lindex [split $register ./] 0
}

# READ THE PAIRS
# Every line of a corner's file must be one of the forms that the measurement writes. Every direction must
# be there once, closed by the counts of its pairs and capture registers, or it is incomplete.
set direction_names [lmap {direction launch capture} $directions { set direction }]
set sections {}
set digests {}
foreach corner $corners {
    set file $out_dir/pairs_$corner.txt
    if {![file readable $file]} {
        verdict FAIL input "$file is not there"
        continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set number 0
    set open ""
    set unparsed {}
    set incomplete {}
    foreach line [split [string trimright $text "\n"] "\n"] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        set kind [lindex $fields 0]
        if {$number == 1 && $line eq "offsets $corner"} {
            continue
        }
        if {$number > 1 && $kind eq "input" && [llength $fields] == 4} {
            dict set digests $corner [lindex $fields 1] [lrange $fields 2 3]
        } elseif {$kind eq "section" && [llength $fields] == 4 && [lindex $fields 1] in $direction_names} {
            if {$open ne ""} {
                lappend incomplete "$open has no end line"
            }
            set open [lindex $fields 1]
            set rows {}
        } elseif {$kind eq "pair" && $open ne "" && [llength $fields] == 6 &&
                [string is double -strict [lindex $fields 4]] && [string is double -strict [lindex $fields 5]]} {
            lappend rows [lrange $fields 1 end]
        } elseif {$kind eq "end" && [llength $fields] == 4 && $open ne "" && [lindex $fields 1] eq $open} {
            set captures [llength [lsort -unique [lmap row $rows { lindex $row 1 }]]]
            if {[lindex $fields 2] ne [llength $rows] || [lindex $fields 3] ne $captures} {
                lappend incomplete "$open ends with [lindex $fields 2] pairs at [lindex $fields 3] registers, but\
                    [llength $rows] pairs at $captures registers were read"
            } elseif {[dict exists $sections $corner,$open]} {
                lappend incomplete "$open is there twice"
            } else {
                dict set sections $corner,$open $rows
            }
            set open ""
        } else {
            lappend unparsed "line $number '$line'"
        }
    }
    if {$open ne ""} {
        lappend incomplete "$open has no end line"
    }
    if {[llength $unparsed]} {
        verdict FAIL parse "$file: [llength $unparsed] lines not understood, first [lindex $unparsed 0]"
    }
    foreach text $incomplete {
        verdict FAIL section "$file: $text"
    }
    foreach direction $direction_names {
        if {![dict exists $sections $corner,$direction]} {
            verdict FAIL section "$file has no complete $direction section"
        } elseif {![llength [dict get $sections $corner,$direction]]} {
            verdict FAIL section "$file lists no $direction pair"
        }
    }
}

set inputs_text {}
if {[dict size $digests]} {
    set first [lindex [dict keys $digests] 0]
    foreach corner [dict keys $digests] {
        if {[dict get $digests $corner] ne [dict get $digests $first]} {
            verdict FAIL input "the $corner and $first corners were measured on different files"
        }
    }
    dict for {role source} [dict get $digests $first] {
        lappend inputs_text [format "%-13s %s (sha256 %s)" $role {*}$source]
    }
}

# JUDGE THE PAIRS
# The offset is the divided clock's arrival less clk_core's. The window is what remains of the core period
# for the data: a core period less the offset from slow to fast, and a core period plus the offset from
# fast to slow. The worst pair is the one nearest to the edge of the band, or furthest outside it.
set report_lines [list "Crossing offsets on the flat routed top, with the routed partition in every u_port instance" \
    {*}$inputs_text "core period $core_period ps" ""]
set plan {}
foreach {name planned tolerance} $offset_plan {
    dict set plan $name [list $planned $tolerance]
}
set units {}
foreach corner $corners {
    if {![dict exists $plan $corner]} {
        verdict FAIL setup "no planned offset for the $corner corner"
        continue
    }
    lassign [dict get $plan $corner] planned tolerance
    set low [expr {max($planned - $tolerance, 0)}]
    set high [expr {min($planned + $tolerance, $core_period)}]
    foreach {direction launch capture} $directions {
        if {![dict exists $sections $corner,$direction]} {
            continue
        }
        set rows [dict get $sections $corner,$direction]
        set slow_to_fast [expr {$launch ne "clk_core"}]
        set outside 0
        set worst {}
        set table {}
        set offsets {}
        foreach row [lsort -index 1 [lsort -index 0 $rows]] {
            lassign $row launch_register capture_register capture_input launch_time capture_time
            if {$slow_to_fast} {
                set offset [expr {$launch_time - $capture_time}]
                set window [expr {$core_period - $offset}]
            } else {
                set offset [expr {$capture_time - $launch_time}]
                set window [expr {$core_period + $offset}]
            }
            set deviation [expr {$offset - $planned}]
            lappend offsets $offset
            set mark ok
            if {$offset < $low || $offset > $high} {
                set mark OUT
                incr outside
            }
            lappend table [format "%-60s %-60s %-5s %9.1f %9.1f %8.1f %+9.1f %8.1f  %s" $launch_register \
                $capture_register $capture_input $launch_time $capture_time $offset $deviation $window $mark]
            set margin [expr {min($offset - $low, $high - $offset)}]
            set entry [list $launch_register "$capture_register ($capture_input)" $offset $deviation $margin]
            if {![llength $worst] || $margin < [lindex $worst 4]} {
                set worst $entry
            }
            set unit [unit_of $capture_register]
            dict incr units $unit,$corner,pairs
            if {![dict exists $units $unit,$corner,worst] || $margin < [lindex [dict get $units $unit,$corner,worst] 4]} {
                dict set units $unit,$corner,worst $entry
            }
        }
        set captures [llength [lsort -unique [lmap row $rows { lindex $row 1 }]]]
        set offsets [lsort -real $offsets]
        set summary [format "%s %s: %d pairs at %d capture registers, offset %.1f to %.1f ps, band %d to %d ps\
            (planned %d), worst %.1f ps (deviation %+.1f ps) from %s to %s" $corner $direction [llength $rows] \
            $captures [lindex $offsets 0] [lindex $offsets end] $low $high $planned [lindex $worst 2] \
            [lindex $worst 3] [lindex $worst 0] [lindex $worst 1]]
        if {$outside} {
            verdict FAIL offset "$summary, $outside pairs outside the band"
        } else {
            verdict PASS offset $summary
        }
        lappend report_lines "== $summary" [format "%-60s %-60s %-5s %9s %9s %8s %9s %8s  %s" "launch register" \
            "capture register" input launch capture offset deviation window verdict] {*}$table ""
    }
}

# WORST PER UNIT
# Each pair counts for the unit of its capture register: a partition instance, a unit of u_core, or another
# unit of the top.
lappend report_lines "== worst pair per unit, by capture register"
set header [format "%-22s" unit]
foreach corner $corners {
    append header [format " %11s %-24s" "$corner pairs" "worst offset / deviation"]
}
lappend report_lines $header
set unit_names [lsort -dictionary -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]]
foreach unit $unit_names {
    set line [format "%-22s" $unit]
    set registers {}
    foreach corner $corners {
        if {![dict exists $units $unit,$corner,worst]} {
            append line [format " %11s %-24s" - -]
            continue
        }
        lassign [dict get $units $unit,$corner,worst] launch_register capture_register offset deviation margin
        append line [format " %11d %-24s" [dict get $units $unit,$corner,pairs] \
            [format "%.1f / %+.1f ps" $offset $deviation]]
        lappend registers "$corner: $launch_register to $capture_register"
    }
    lappend report_lines $line {*}[lmap text $registers { format "    %s" $text }]
}

set handle [open $report_file w]
puts $handle [join $report_lines "\n"]
close $handle
puts "report: $report_file"

if {$failures} {
    puts "OFFSETS FAIL: $failures items"
    exit 1
}
puts "OFFSETS PASS"
