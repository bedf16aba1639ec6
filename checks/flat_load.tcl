set failures 0

proc report {verdict item text} {
    global failures
    puts [format "%-4s %-12s %s" $verdict $item $text]
    if {$verdict ne "PASS" && $verdict ne "INFO"} {
        incr failures
    }
}

proc give_up {item text} {
    report FAIL $item $text
    puts "$::check_name FAIL"
    exit 1
}

proc setting {name {default "unset"}} {
    global env
    if {[info exists env($name)] && $env($name) ne ""} {
        return $env($name)
    }
    if {$default eq "unset"} {
        give_up setup "$name is not set"
    }
    return $default
}

proc readable {path} {
    if {![file readable $path]} {
        give_up input "$path is not there"
    }
    return $path
}

# SESSION
set level [setting CHECK_LEVEL]
set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
if {$level ni {rob_port rob_top}} {
    give_up setup "CHECK_LEVEL must be rob_port or rob_top, not '$level'"
}
if {$corner ni {slow fast}} {
    give_up setup "CHECK_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func shift netlist}} {
    give_up setup "CHECK_MODE must be func, shift or netlist, not '$mode'"
}
set timed [expr {$mode ne "netlist"}]
set port_netlist [readable [setting CHECK_PORT_NETLIST]]
if {$level eq "rob_top"} {
    set top_netlist [readable [setting CHECK_TOP_NETLIST]]
}
if {$timed} {
    set sdc_file [readable [setting CHECK_SDC constraints/$level.$mode.sdc]]
    set port_spef [readable [setting CHECK_PORT_SPEF]]
    if {$level eq "rob_top"} {
        set top_spef [setting CHECK_TOP_SPEF none]
    }
}

# LIBRARIES
# Every threshold flavour is read, so that a netlist with SLVT cells links too. The SRAMs have a typical view
# only, which the SDC derates for both corners.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_corner [dict get {slow SS fast FF} $corner]
read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach vt {RVT LVT SLVT} {
    foreach lib [list INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz \
            AO_${vt}_${lib_corner}_nldm_211120.lib.gz OA_${vt}_${lib_corner}_nldm_211120.lib.gz \
            SEQ_${vt}_${lib_corner}_nldm_220123.lib] {
        read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_$lib]
    }
}
if {$level eq "rob_top"} {
    set sram_views [setting CHECK_SRAM_VIEWS]
    foreach sram {fakeram_256x128 fakeram_256x64} {
        read_lef [readable $platform/lef/$sram.lef]
        read_liberty [readable $sram_views/$sram.lib]
    }
}

# NETLISTS
# The partition's netlist defines rob_port, so the top links each u_port instance to the routed partition
# in place of its abstract.
proc read_netlist {file} {
    if {[catch {read_verilog $file} message]} {
        give_up netlist "$file could not be read: $message"
    }
}

read_netlist $port_netlist
set partitions {}
if {$level eq "rob_top"} {
    read_netlist $top_netlist
    set handle [open $top_netlist]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*module\s+rob_port\M} $text]} {
        give_up netlist "$top_netlist defines rob_port itself, which would stand in for the routed partition"
    }
    set partitions [regexp -all -inline -line {^\s*rob_port\s+(\S+)\s*\(} $text]
    set partitions [lsort -dictionary [lmap {match name} $partitions { set name }]]
    if {![llength $partitions]} {
        give_up netlist "$top_netlist instantiates no rob_port"
    }
}

# For timing the partitions stay apart as hierarchy, which reading their SPEF by instance path needs.
if {[catch {link_design {*}[expr {$timed && $level eq "rob_top" ? "-hier" : ""}] $level} message]} {
    give_up netlist "link_design $level: $message"
}
foreach instance $partitions {
    if {![llength [get_cells -quiet $instance/*]]} {
        give_up netlist "$instance is empty after linking"
    }
}
if {!$timed} {
    return
}

# PARASITICS
proc read_parasitics {file args} {
    if {[catch {read_spef {*}$args $file} message]} {
        give_up parasitics "$file could not be read: $message"
    }
}

if {$level eq "rob_top"} {
    foreach instance $partitions {
        read_parasitics $port_spef -path $instance
    }
    if {$top_spef eq "none"} {
        report FAIL parasitics "no SPEF of the top, so the top's wires are ideal"
    } else {
        read_parasitics [readable $top_spef]
    }
} else {
    read_parasitics $port_spef
}

# A driver without parasitics is timed with no wire at all. Only drivers of nets with no load are left
# without them (the unused carry output of the full adders).
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded_unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        give_up parasitics "cannot read '$name' in the annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded_unannotated $name
    }
}
if {[llength $loaded_unannotated]} {
    report [expr {$level eq "rob_top" && $top_spef eq "none" ? "INFO" : "FAIL"}] parasitics \
        "[llength $loaded_unannotated] drivers with loads have no parasitics, such as [lindex $loaded_unannotated 0]"
} else {
    report PASS parasitics "every driver with a load is annotated"
}

# CONSTRAINTS
# The SDC is read after the parasitics, as sign-off reads it, so that its loads and mean arrivals are
# taken on extracted wires.
# The partition's constraints take the clk_half pin offset of the corner in a session of one corner, as
# sign-off gives it.
set ::clock_tree_built 1
set ::timing_corner [dict get {slow SS fast FF} $corner]
read_sdc $sdc_file
puts "flat: $level, $mode mode, $corner corner, [llength [get_cells *]] cells, partitions: $partitions"
