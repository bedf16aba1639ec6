package require json

lassign $argv ports_json out_dir

# First estimate of the partition outline, used until the partition's own abstract exists
set width 54.0
set height [expr {293 * 0.27}]
set pin_layer M5
set pin_depth 0.144
set track_offset 0.012
set track_pitch 0.048
file mkdir $out_dir

set ports [dict get [json::json2dict [read [open $ports_json]]] modules rob_port ports]

# PIN SIDES
# Link and egress-out pins face south, everything else north.
proc pin_side {name} {
    if {[regexp {^(lnk_|credit|egr_out)} $name]} { return south }
    return north
}

proc pin_clock {name} {
    if {[regexp {^(lnk_|credit|egr_|st_data|rst_half_n)} $name]} { return clk_half }
    if {[regexp {^(iw_|hb_|rst_core_n|scan_)} $name]} { return clk_core }
    return ""
}

set pins {north {} south {}}
dict for {name port} $ports {
    set bits [llength [dict get $port bits]]
    set direction [dict get $port direction]
    for {set bit 0} {$bit < $bits} {incr bit} {
        set pin [expr {$bits > 1 ? "$name\[$bit\]" : $name}]
        dict lappend pins [pin_side $name] [list $pin $name $direction]
    }
}

# LEF
set lef [open $out_dir/rob_port.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rob_port\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rob_port 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

# Pins are spread evenly on the M5 tracks of their edge, clocks at the middle of the north edge.
foreach side {north south} {
    set list [dict get $pins $side]
    set clocks [lsearch -all -inline -regexp $list {^clk_}]
    set others [lsearch -all -inline -not -regexp $list {^clk_}]
    set count [llength $others]
    set tracks [expr {int(($width - 2 * $track_offset) / $track_pitch)}]
    set step [expr {max(1, $tracks / ($count + [llength $clocks] + 1))}]
    set order [concat [lrange $others 0 [expr {$count / 2 - 1}]] $clocks [lrange $others [expr {$count / 2}] end]]
    set track $step
    foreach entry $order {
        lassign $entry pin name direction
        set x [expr {$track_offset + $track * $track_pitch}]
        set y0 [expr {$side eq "north" ? $height - $pin_depth : 0.0}]
        set use [expr {[string match clk_* $name] ? "CLOCK" : "SIGNAL"}]
        puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
        puts $lef [format "    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s" \
            $pin_layer [expr {$x - 0.012}] $y0 [expr {$x + 0.012}] [expr {$y0 + $pin_depth}] $pin]
        incr track $step
    }
}

# The partition's supply pins are its M6 straps, which the top's M7 straps cross.
foreach {net use offset} {VDD POWER 2.0 VSS GROUND 4.16} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y < $height - 1.0} {set y [expr {$y + 4.32}]} {
        puts $lef [format "        RECT 0.500 %.3f %.3f %.3f ;" $y [expr {$width - 0.5}] [expr {$y + 0.288}]]
    }
    puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.200 %.3f %.3f ;" $layer $width [expr {$height - 0.2}]]
}
puts $lef [format "    LAYER M6 ;\n      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
puts $lef "  END\nEND rob_port\n\nEND LIBRARY"
close $lef

# LIBERTY
# Inputs are due 100 ps before the clock at the pin, outputs leave 200 ps after it. These include the 150 ps
# budget of the partition's own clock tree.
set lib [open $out_dir/rob_port.lib w]
puts $lib "library (rob_port_estimate) \{\n  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;"
puts $lib "  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n  capacitive_load_unit (1, ff) ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;\n  nom_voltage : 0.63 ;"
puts $lib "  nom_temperature : 100 ;\n  nom_process : 1 ;"
puts $lib "  default_max_transition : 320 ;\n  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;"
puts $lib "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
puts $lib "  slew_lower_threshold_pct_rise : 10 ;\n  slew_upper_threshold_pct_rise : 90 ;"
puts $lib "  slew_lower_threshold_pct_fall : 10 ;\n  slew_upper_threshold_pct_fall : 90 ;"
puts $lib "  slew_derate_from_library : 1 ;"
puts $lib [format "  cell (rob_port) \{\n    area : %.3f ;\n    is_macro_cell : true ;\n    dont_touch : true ;" [expr {$width * $height}]]
dict for {name port} $ports {
    set bits [llength [dict get $port bits]]
    set direction [dict get $port direction]
    set clock [pin_clock $name]
    set group [expr {$bits > 1 ? "bus" : "pin"}]
    if {$bits > 1} {
        puts $lib "    type (${name}_type) \{\n      base_type : array ;\n      data_type : bit ;\n      bit_width : $bits ;"
        puts $lib "      bit_from : [expr {$bits - 1}] ;\n      bit_to : 0 ;\n      downto : true ;\n    \}"
    }
    puts $lib "    $group ($name) \{"
    if {$bits > 1} { puts $lib "      bus_type : ${name}_type ;" }
    puts $lib "      direction : $direction ;"
    if {[string match clk_* $name]} {
        puts $lib "      clock : true ;\n      capacitance : 2.0 ;\n    \}"
        continue
    }
    if {$direction eq "input"} {
        puts $lib "      capacitance : 1.0 ;"
        if {$clock ne ""} {
            foreach {type value} {setup_rising 100 hold_rising 0} {
                puts $lib "      timing () \{\n        related_pin : \"$clock\" ;\n        timing_type : $type ;"
                puts $lib "        rise_constraint (scalar) \{ values (\"$value\") ; \}\n        fall_constraint (scalar) \{ values (\"$value\") ; \}\n      \}"
            }
        }
    } else {
        set arcs {}
        if {$clock ne ""} { lappend arcs [list $clock rising_edge] }
        if {$name eq "st_data"} { lappend arcs [list st_sel combinational] }
        foreach arc $arcs {
            lassign $arc related type
            puts $lib "      timing () \{\n        related_pin : \"$related\" ;\n        timing_type : $type ;"
            puts $lib "        cell_rise (scalar) \{ values (\"200\") ; \}\n        cell_fall (scalar) \{ values (\"200\") ; \}"
            puts $lib "        rise_transition (scalar) \{ values (\"40\") ; \}\n        fall_transition (scalar) \{ values (\"40\") ; \}\n      \}"
        }
    }
    puts $lib "    \}"
}
puts $lib "  \}\n\}"
close $lib
