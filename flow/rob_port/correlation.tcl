source flow/rob_port/load.tcl
source flow/rob_port/corners.tcl
source flow/correlation_wires.tcl
if {[info exists ::env(PORT_OUT)]} {
    set out $::env(PORT_OUT)
}

set folder $::env(CORRELATION_OUT)
set name $::env(CORRELATION_NAME)
set database $out/$::env(CORRELATION_STAGE).odb
set wires $::env(CORRELATION_WIRES)
if {![file exists $database]} {
    puts "Error: correlation input $database is not there"
    exit 1
}
file mkdir $folder

# LOAD
load_corners $database
set ::clock_tree_built 1
read_constraints

# WIRES
# The routed database keeps the guides of the global route that the repairs before detailed routing saw.
load_wires $wires $folder $name

# CLOCK PINS
set file [open $folder/$name.clocks.txt w]
puts $file "# scene tree clock pin early_ps late_ps"
set rows 0
foreach scene {slow fast} {
    foreach clock {clk_core clk_half} {
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
            if {[regexp "\\(($clock) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> clock_name early late]} {
                puts $file "$scene $clock $clock [get_full_name $pin] $early $late"
                incr rows
            }
        }
    }
}
puts $file "end $rows"
close $file
puts "correlation: $rows clock arrivals in $folder/$name.clocks.txt"

# ENDPOINTS
proc endpoint_kind {pin} {
    if {[get_full_name [$pin instance]] eq ""} {
        return port
    }
    set pin_name [get_name $pin]
    if {$pin_name in {D SI SE}} {
        return $pin_name
    }
    return other
}

set file [open $folder/$name.paths.txt w]
puts $file "# scene check endpoint kind launch_clock capture_clock slack_ps capture_latency_ps startpoint"
set rows 0
foreach scene {slow fast} {
    foreach check {min max} {
        set ends [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e30]
        foreach end $ends {
            set pin [$end pin]
            set launch [$end startpoint_clock]
            puts $file [format "%s %s %s %s %s %s %.3f %.3f %s" $scene $check [get_full_name $pin] \
                [endpoint_kind $pin] [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
                [get_name [$end endpoint_clock]] [expr {[$end slack] * 1e12}] \
                [expr {[$end target_clk_delay] * 1e12}] [get_full_name [get_property $end startpoint]]]
            incr rows
        }
    }
}
puts $file "end $rows"
close $file
puts "correlation: $rows endpoints in $folder/$name.paths.txt"
