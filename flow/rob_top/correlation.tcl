source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
source flow/correlation_wires.tcl
set ::clock_tree_built 1

# The partition views are taken from beside the chosen build, so that any build can be measured.
set port_abstract [file join [file dirname $build] rob_port abstract]
set port_lef $port_abstract/rob_port.lef
set port_slow_lib $port_abstract/rob_port_slow.lib
set port_fast_lib $port_abstract/rob_port_fast.lib

set out $::env(CORRELATION_OUT)
set name $::env(CORRELATION_NAME)
set database $build/$::env(CORRELATION_STAGE).odb
set wires $::env(CORRELATION_WIRES)
foreach input [list $database $port_lef $port_slow_lib $port_fast_lib] {
    if {![file exists $input]} {
        puts "Error: correlation input $input is not there"
        exit 1
    }
}
file mkdir $out

# LOAD
# The shift scenes are loaded before any parasitics, as the flow's repairs load them.
read_corner_views $database
read_shift_mode

# WIRES
load_wires $wires $out $name

# CLOCK PINS
# Each register's tree is its functional clock. In shift the same pins are timed on scan_clk.
set clock_pins {}
foreach clock {clk_core clk_half clk_quarter} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name $pin] $clock
    }
}
foreach clock {clk_core clk_half} {
    foreach pin [port_pins $clock] {
        dict set clock_pins [get_full_name $pin] $clock
    }
}

set file [open $out/$name.clocks.txt w]
puts $file "# scene tree clock pin early_ps late_ps"
set rows 0
foreach {scene clock} {slow {clk_\w+} fast {clk_\w+} shift_slow scan_clk shift_fast scan_clk} {
    dict for {pin tree} $clock_pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
        if {[regexp "\\(($clock) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> clock_name early late]} {
            puts $file "$scene $tree $clock_name $pin $early $late"
            incr rows
        }
    }
}
puts $file "end $rows"
close $file
puts "correlation: $rows clock arrivals in $out/$name.clocks.txt"

# ENDPOINTS
# The worst path of each endpoint in each path group, with the clock arrival at its capture pin. The launch
# arrival is read from the clock pins' table.
proc endpoint_kind {pin} {
    set pin_name [get_name $pin]
    set instance [$pin instance]
    if {[get_full_name $instance] eq ""} {
        return port
    }
    set cell [get_property $instance ref_name]
    if {$cell eq "rob_port"} {
        return partition
    }
    if {[string match fakeram* $cell]} {
        return sram
    }
    if {[string match DLL* $cell]} {
        return lockup
    }
    if {$pin_name in {D SI SE}} {
        return $pin_name
    }
    return other
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return -
    }
    get_name $clock
}

set file [open $out/$name.paths.txt w]
puts $file "# scene check endpoint kind launch_clock capture_clock slack_ps capture_latency_ps startpoint"
set rows 0
foreach scene {slow fast shift_slow shift_fast} {
    foreach check {min max} {
        set ends [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e30]
        foreach end $ends {
            set pin [$end pin]
            set start [get_property $end startpoint]
            puts $file [format "%s %s %s %s %s %s %.3f %.3f %s" $scene $check [get_full_name $pin] \
                [endpoint_kind $pin] [clock_name [$end startpoint_clock]] [clock_name [$end endpoint_clock]] \
                [expr {[$end slack] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] [get_full_name $start]]
            incr rows
        }
    }
}
puts $file "end $rows"
close $file
puts "correlation: $rows endpoints in $out/$name.paths.txt"
