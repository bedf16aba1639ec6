# TARGETS
# Utilization is a starting figure, and the taps, which the sizing leaves out, add about half a point, so
# 1.5 points either way pass.
set utilization_targets {rob_port 54.0 rob_top 52.0}
set utilization_tolerance 1.5
set port_clock_window_pct 5.0      ;# clock pins within this share of the width from the middle of the north edge
set south_strip_max 2.16           ;# 8 rows for the link pins' port buffers below the partitions
set port_channel_max 12.0          ;# gap between neighbouring partitions, not their pitch
set band_north_max 2.7             ;# 10 rows between the SRAM band and the core's north edge

set failures 0

proc report {verdict item text} {
    global failures
    puts [format "%-4s %-12s %s" $verdict $item $text]
    if {$verdict ne "PASS"} {
        incr failures
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# INPUTS
set level [expr {[info exists env(CHECK_LEVEL)] ? $env(CHECK_LEVEL) : ""}]
if {$level ni {rob_port rob_top}} {
    report FAIL setup "CHECK_LEVEL must be rob_port or rob_top, not '$level'"
    exit 1
}
set def_file [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : ""}]
set default_settings [dict get {rob_port flow/rob_port/config.tcl rob_top flow/rob_top/settings.tcl} $level]
set settings_file [expr {[info exists env(CHECK_SETTINGS)] ? $env(CHECK_SETTINGS) : $default_settings}]
set limits_file [expr {[info exists env(CHECK_LIMITS)] ? $env(CHECK_LIMITS) : "signoff/$level.limits.toml"}]
set all_items {utilization outline keepouts pins macros layers scan}
set items [expr {[info exists env(CHECK_ITEMS)] && $env(CHECK_ITEMS) ne "" ? $env(CHECK_ITEMS) : $all_items}]
foreach item $items {
    if {$item ni $all_items} {
        report FAIL setup "unknown item '$item'"
        exit 1
    }
}

# FLOW SETTINGS
# The settings are sourced in an interpreter of their own, so that the procedures and thread settings in
# them touch nothing here.
set settings [interp create]
$settings eval {proc set_thread_count {args} {}}
if {[catch {$settings eval [list source $settings_file]} message]} {
    report FAIL settings "$settings_file could not be read: $message"
    exit 1
}

proc setting {name} {
    global settings settings_file
    if {![$settings eval [list info exists $name]]} {
        error "$settings_file sets no $name"
    }
    $settings eval [list set $name]
}

# VIEWS AND LAYOUT
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "rob_top"} {
    lappend lefs $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef
    if {[catch {lappend lefs [setting port_lef]} message]} {
        report FAIL setup $message
        exit 1
    }
}
foreach lef [concat $lefs [list $def_file]] {
    if {![file readable $lef]} {
        report FAIL setup "cannot read $lef"
        exit 1
    }
}
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    report FAIL setup "reading the layout failed: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    report FAIL setup "$def_file does not hold $level"
    exit 1
}
set die [$block getDieArea]
lassign [box_um $die] die_west die_south die_east die_north
lassign [box_um [$block getCoreArea]] core_west core_south core_east core_north
puts "checking $level in $def_file: die $die_east x $die_north um, settings $settings_file"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# UTILIZATION
# Counted as sign-off counts it: cells, taps and macros over the core. Fill does not count. The top's die is
# sized from its area budget, so it has no utilization setting and only the measured figure is compared.
proc check_utilization {} {
    global block level utilization_targets utilization_tolerance core_west core_south core_east core_north
    set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
    set used 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
    }
    if {$cells == 0 || $core_area <= 0} {
        report FAIL utilization "no cells or no core in the layout"
        return
    }
    set figure [expr {100.0 * $used / $core_area}]
    set target [dict get $utilization_targets $level]
    set text [format "%.1f%% of a %.0f um2 core (%d instances), target %.0f%% within %.1f points" \
        $figure $core_area $cells $target $utilization_tolerance]
    set pass [expr {abs($figure - $target) <= $utilization_tolerance}]
    if {$level eq "rob_top"} {
        append text ", measured figure only, as the top has no utilization setting"
    } else {
        set planned [expr {100.0 * [setting utilization]}]
        append text [format ", flow setting %.0f%%" $planned]
        set pass [expr {$pass && abs($planned - $target) < 0.05}]
    }
    if {$pass} {
        report PASS utilization $text
    } else {
        report FAIL utilization $text
    }
}

# OUTLINE
# The die is held to the outline goals of the locked limits: its area and, where a goal is given, its width
# over its height. A [[goal]] table is read as lines of key = number or key = "text" up to the next table.
proc read_goals {} {
    global limits_file
    if {[catch {open $limits_file} channel]} {
        error "cannot read $limits_file"
    }
    set lines [split [read $channel] "\n"]
    close $channel
    set goals {}
    set in_goal 0
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*\[} $line]} {
            if {$in_goal} {
                lappend goals $goal
            }
            set in_goal [regexp {^\s*\[\[goal\]\]\s*(#.*)?$} $line]
            set goal {}
            continue
        }
        if {!$in_goal || [regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {[regexp {^\s*(\w+)\s*=\s*"([^"]*)"\s*(#.*)?$} $line -> key value]
                || [regexp {^\s*(\w+)\s*=\s*([-+0-9._eE]+)\s*(#.*)?$} $line -> key value]} {
            dict set goal $key $value
        } else {
            error "line $number of $limits_file, in a goal table, is not understood: [string trim $line]"
        }
    }
    if {$in_goal} {
        lappend goals $goal
    }
    return $goals
}

# Min and max of one goal, each empty where the goal has none, or nothing where the figure has no goal
proc goal_bounds {goals figure} {
    global limits_file
    set found [lmap goal $goals {
        if {![dict exists $goal figure] || [dict get $goal figure] ne $figure} continue
        set goal
    }]
    if {[llength $found] == 0} {
        return ""
    }
    if {[llength $found] > 1} {
        error "$limits_file has [llength $found] $figure goals"
    }
    set goal [lindex $found 0]
    set bounds {}
    foreach key {min max} {
        set value ""
        if {[dict exists $goal $key]} {
            set value [string map {_ {}} [dict get $goal $key]]
            if {![string is double -strict $value]} {
                error "the $figure goal in $limits_file has $key '$value', which is not a number"
            }
        }
        lappend bounds $value
    }
    if {[lindex $bounds 0] eq "" && [lindex $bounds 1] eq ""} {
        error "the $figure goal in $limits_file gives neither min nor max"
    }
    return $bounds
}

proc within {value bounds} {
    lassign $bounds low high
    expr {($low eq "" || $value >= $low) && ($high eq "" || $value <= $high)}
}

proc bounds_text {bounds} {
    lassign $bounds low high
    if {$low eq ""} {
        return "at most $high"
    }
    if {$high eq ""} {
        return "at least $low"
    }
    return "$low to $high"
}

proc check_outline {} {
    global level limits_file die_west die_south die_east die_north
    set goals [read_goals]
    set width [expr {$die_east - $die_west}]
    set height [expr {$die_north - $die_south}]

    foreach goal $goals {
        if {[dict exists $goal figure] && [dict get $goal figure] eq "die_aspect" && [dict exists $goal value]
                && [dict get $goal value] ne "die_width_um / die_height_um"} {
            error "the die_aspect goal in $limits_file is [dict get $goal value], not die_width_um / die_height_um"
        }
    }
    set aspect_bounds [goal_bounds $goals die_aspect]

    set area [expr {$width * $height}]
    set bounds [goal_bounds $goals die_area_um2]
    if {$bounds eq ""} {
        report FAIL outline "$limits_file has no die_area_um2 goal"
    } else {
        set text [format "die %.2f x %.2f um, %.0f um2, goal die_area_um2 %s" $width $height $area [bounds_text $bounds]]
        if {$aspect_bounds eq ""} {
            append text ", no die_aspect goal"
        }
        report [expr {[within $area $bounds] ? "PASS" : "FAIL"}] outline $text
    }

    # The top's limits must give the aspect, which the specification sets at about 3:1.
    set aspect [expr {$width / $height}]
    if {$aspect_bounds eq "" && $level eq "rob_top"} {
        report FAIL outline "$limits_file has no die_aspect goal"
    } elseif {$aspect_bounds ne ""} {
        set text [format "width over height %.3f, goal die_aspect %s" $aspect [bounds_text $aspect_bounds]]
        report [expr {[within $aspect $aspect_bounds] ? "PASS" : "FAIL"}] outline $text
    }
}

# KEEP-OUTS
# Rows are cut around every macro by the flow's halo, so no row and no cell may reach into it. The partition
# has no macros, and its keep-outs are the pin-free corners.
proc check_keepouts {} {
    global block level macros die_west die_south die_east die_north
    if {$level eq "rob_port"} {
        if {[llength $macros] > 0} {
            report FAIL keepouts "[llength $macros] macros in the partition, which should have none"
        }
        set keepout [setting pin_corner_keepout]
        set inside 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            set near_x [expr {min($x - $die_west, $die_east - $x) < $keepout}]
            set near_y [expr {min($y - $die_south, $die_north - $y) < $keepout}]
            if {$near_x && $near_y} {
                incr inside
            }
        }
        set text "$inside signal pins within $keepout um of a die corner"
        report [expr {$inside == 0 ? "PASS" : "FAIL"}] keepouts $text
        return
    }

    set halo [setting macro_halo]
    if {[llength $macros] == 0} {
        report FAIL keepouts "no macros in the top"
        return
    }
    set rows_in 0
    set cells_in 0
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set x0 [expr {$x0 - $halo + 0.001}]
        set y0 [expr {$y0 - $halo + 0.001}]
        set x1 [expr {$x1 + $halo - 0.001}]
        set y1 [expr {$y1 + $halo - 0.001}]
        foreach row [$block getRows] {
            lassign [box_um [$row getBBox]] a0 b0 a1 b1
            if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
                incr rows_in
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            lassign [box_um [$inst getBBox]] a0 b0 a1 b1
            if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
                incr cells_in
            }
        }
    }
    set text "[llength $macros] macros with a $halo um halo: $rows_in rows and $cells_in cells inside a halo"
    report [expr {$rows_in + $cells_in == 0 ? "PASS" : "FAIL"}] keepouts $text
}

# PINS
proc pin_edge {bterm} {
    global die_west die_south die_east die_north
    if {[llength [$bterm getBPins]] == 0} {
        return unplaced
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set tolerance 0.001
    if {$y0 <= $die_south + $tolerance} { return south }
    if {$y1 >= $die_north - $tolerance} { return north }
    if {$x0 <= $die_west + $tolerance} { return west }
    if {$x1 >= $die_east - $tolerance} { return east }
    return inside
}

proc pin_x {bterm} {
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    expr {($x0 + $x1) / 2.0}
}

# Each rule is a name, its patterns, its edge and an optional span in x. Every signal pin must match a rule.
proc check_pin_rules {rules} {
    global block
    set matched {}
    foreach rule $rules {
        lassign $rule name patterns edge span
        set count 0
        set wrong {}
        foreach bterm [$block getBTerms] {
            set pin [$bterm getName]
            set hit 0
            foreach pattern $patterns {
                if {[string match $pattern $pin]} {
                    set hit 1
                }
            }
            if {!$hit || [dict exists $matched $pin]} {
                continue
            }
            dict set matched $pin $name
            incr count
            set side [pin_edge $bterm]
            if {$side ne $edge} {
                lappend wrong "$pin on $side"
                continue
            }
            if {$span ne ""} {
                lassign $span west east
                set x [pin_x $bterm]
                if {$x < $west || $x > $east} {
                    lappend wrong [format "%s at x %.2f" $pin $x]
                }
            }
        }
        set where "$edge edge"
        if {$span ne ""} {
            set where [format "%s edge within x %.2f to %.2f" $edge {*}$span]
        }
        if {$count == 0} {
            report FAIL pins "$name: no pins found"
        } elseif {[llength $wrong] > 0} {
            report FAIL pins "$name: [llength $wrong] of $count pins off the $where (first: [lrange $wrong 0 2])"
        } else {
            report PASS pins "$name: $count pins on the $where"
        }
    }
    set unknown {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $matched [$bterm getName]]} {
            lappend unknown [$bterm getName]
        }
    }
    if {[llength $unknown] > 0} {
        report FAIL pins "[llength $unknown] pins that no rule places (first: [lrange $unknown 0 4])"
    }
}

proc check_pins {} {
    global level macros die_west die_east port_clock_window_pct
    if {$level eq "rob_port"} {
        set middle [expr {($die_west + $die_east) / 2.0}]
        set window [expr {($die_east - $die_west) * $port_clock_window_pct / 100.0}]
        set clock_span [list [expr {$middle - $window}] [expr {$middle + $window}]]
        check_pin_rules [list \
            [list "clocks" {clk_core clk_half} north $clock_span] \
            [list "link, credit, egress out" {lnk_* credit* egr_out*} south {}] \
            [list "iw, hb, st, egress in, reset, test, scan" {iw_* hb_* st_* egr_in* rst_* test_mode scan_*} north {}]]
        return
    }

    # Partition spans and the address banks, as placed
    set rules {}
    set centre_west {}
    set centre_east {}
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set master [[$macro getMaster] getName]
        if {$master eq "rob_port"} {
            if {![regexp {u_port(\d+)$} [$macro getName] -> n]} {
                error "partition [$macro getName] has no port number"
            }
            lappend rules [list "port $n south" [list lnk${n}_* egr${n}_out*] south [list $x0 $x1]]
            lappend rules [list "port $n north" [list egr${n}_in*] north [list $x0 $x1]]
        } elseif {$master eq "fakeram_256x64"} {
            lappend centre_west $x0
            lappend centre_east $x1
        }
    }

    # Delivery and acks above the centre of the band, between the outer edges of the address banks, where
    # their registers are fenced
    if {[llength $centre_west] != 2} {
        error "[llength $centre_west] address banks to place the delivery pins against, where the top has two"
    }
    set centre [list [tcl::mathfunc::min {*}$centre_west] [tcl::mathfunc::max {*}$centre_east]]
    lappend rules [list "delivery and acks" {dlv_* ack_*} north $centre]
    lappend rules [list "AHB-Lite" {ahb_*} west {}]
    lappend rules [list "clocks, sync, resets, test, scan" {clk_core scan_clk div_sync rst_* test_mode scan_*} west {}]
    check_pin_rules $rules
}

# MACROS
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_um [$iterm getBBox]] a0 b0 a1 b1
        if {$a0 - $x0 < $x1 - $a1} { incr west } else { incr east }
    }
    if {$west > 0 && $east == 0} { return west }
    if {$east > 0 && $west == 0} { return east }
    return mixed
}

proc check_macros {} {
    global block level macros core_south core_north south_strip_max port_channel_max band_north_max
    if {$level eq "rob_port"} {
        report PASS macros "the partition has no macros"
        return
    }

    # SRAMs
    set srams {}
    set ports {}
    foreach macro $macros {
        set master [[$macro getMaster] getName]
        if {$master eq "rob_port"} {
            lappend ports $macro
        } elseif {$master in {fakeram_256x128 fakeram_256x64}} {
            lappend srams $macro
        } else {
            report FAIL macros "unexpected macro [$macro getName] ($master)"
        }
    }
    set turned {}
    foreach sram $srams {
        if {[$sram getOrient] ni {R0 MX MY R180}} {
            lappend turned "[$sram getName] [$sram getOrient]"
        }
    }
    if {[llength $srams] != 10} {
        report FAIL macros "[llength $srams] SRAMs, where the top has ten"
    } elseif {[llength $turned] > 0} {
        report FAIL macros "SRAMs turned by 90 degrees: $turned"
    } else {
        report PASS macros "ten SRAMs, none turned by 90 degrees"
    }

    # Band along the north edge
    if {[llength $srams] > 0} {
        set feet [lsort -unique [lmap sram $srams { format %.3f [um [[$sram getBBox] yMin]] }]]
        set band_top [tcl::mathfunc::max {*}[lmap sram $srams { um [[$sram getBBox] yMax] }]]
        set margin [expr {$core_north - $band_top}]
        set text [format "SRAM band with its foot at y %s um and its top %.2f um below the core's north edge (at most %.2f)" \
            [join $feet {, }] $margin $band_north_max]
        if {[llength $feet] == 1 && $margin >= 0 && $margin <= $band_north_max + 0.001} {
            report PASS macros $text
        } else {
            report FAIL macros $text
        }
    }

    # Walking west to east, each east-facing SRAM must be followed by a west-facing one across a channel.
    set order [lsort -real -index 1 [lmap sram $srams {
        list $sram [um [[$sram getBBox] xMin]]
    }]]
    set pairs {}
    set unpaired {}
    for {set i 0} {$i < [llength $order]} {incr i} {
        set first [lindex $order $i 0]
        set second [lindex $order [expr {$i + 1}] 0]
        if {$second ne "" && [pin_side $first] eq "east" && [pin_side $second] eq "west"} {
            lassign [box_um [$first getBBox]] a0 b0 a1 b1
            lassign [box_um [$second getBBox]] c0 d0 c1 d1
            set channel [expr {$c0 - $a1}]
            if {$channel > 0 && $b0 < $d1 && $d0 < $b1} {
                lappend pairs [format "%s|%s %.2f um" [$first getName] [$second getName] $channel]
                incr i
                continue
            }
        }
        lappend unpaired "[$first getName] (pins [pin_side $first])"
    }
    if {[llength $unpaired] > 0} {
        report FAIL macros "SRAMs not in a mirrored pair: $unpaired"
    } else {
        report PASS macros "[llength $pairs] mirrored SRAM pairs facing their channel: [join $pairs {, }]"
    }

    # Partitions
    set row {}
    foreach port $ports {
        if {![regexp {u_port(\d+)$} [$port getName] -> n]} {
            report FAIL macros "partition [$port getName] has no port number"
            return
        }
        lappend row [list $n $port]
    }
    set row [lsort -integer -index 0 $row]
    if {[lmap entry $row {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
        report FAIL macros "partitions [lmap entry $row {lindex $entry 0}], where the top has u_port0 to u_port7"
        return
    }
    set problems {}
    set channels {}
    set previous ""
    foreach entry $row {
        lassign $entry n port
        lassign [box_um [$port getBBox]] x0 y0 x1 y1
        if {[$port getOrient] ne "R0"} {
            lappend problems "u_port$n in [$port getOrient]"
        }
        if {$y0 - $core_south > $south_strip_max + 0.001} {
            lappend problems [format "u_port%d %.2f um above the core's south edge" $n [expr {$y0 - $core_south}]]
        }
        if {$previous ne ""} {
            lassign $previous p0 q0 p1 q1
            set channel [expr {$x0 - $p1}]
            lappend channels [format "%.2f" $channel]
            if {$channel <= 0 || $channel > $port_channel_max} {
                lappend problems [format "channel of %.2f um west of u_port%d" $channel $n]
            }
            if {abs($y0 - $q0) > 0.001} {
                lappend problems "u_port$n is not in line with its west neighbour"
            }
        }
        set previous [list $x0 $y0 $x1 $y1]
    }
    set strip [expr {[um [[[lindex $row 0 1] getBBox] yMin]] - $core_south}]
    set text [format "eight partitions in port order west to east, %.2f um above the core (at most %.2f), channels %s um (at most %.1f)" \
        $strip $south_strip_max $channels $port_channel_max]
    if {[llength $problems] > 0} {
        report FAIL macros "partitions: [join $problems {, }]"
    } else {
        report PASS macros $text
    }
}

# ROUTING LAYERS
# The specification's top layer is the one that the locked limits file gives. The flow must route up to
# it and put its pins no higher.
proc check_layers {} {
    global limits_file level
    set top_layer ""
    set section ""
    if {[catch {open $limits_file} channel]} {
        report FAIL layers "cannot read $limits_file"
        return
    }
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
            continue
        }
        if {$section eq "routing"} {
            regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer
        }
    }
    close $channel
    if {$top_layer eq ""} {
        report FAIL layers "$limits_file gives no routing top_layer"
        return
    }
    set tech [[ord::get_db] getTech]
    set spec_level [[$tech findLayer $top_layer] getRoutingLevel]
    set minimum [setting min_routing_layer]
    set maximum [setting max_routing_layer]
    set low [$tech findLayer $minimum]
    set high [$tech findLayer $maximum]
    if {$low eq "NULL" || $high eq "NULL"} {
        report FAIL layers "routing layers $minimum to $maximum are not in the technology"
        return
    }
    set pin_layers {}
    foreach name {pin_layer pin_layer_vertical pin_layer_horizontal} {
        if {![catch {setting $name} layer]} {
            lappend pin_layers $layer
        }
    }
    set high_pins [lmap layer $pin_layers {
        if {[[$tech findLayer $layer] getRoutingLevel] <= [$high getRoutingLevel]} continue
        set layer
    }]
    set text "flow routes $minimum to $maximum with pins on [lsort -unique $pin_layers], specification M1 to $top_layer"
    if {[$high getRoutingLevel] == $spec_level && [$low getRoutingLevel] >= 1 \
            && [$low getRoutingLevel] < $spec_level && [llength $high_pins] == 0} {
        report PASS layers $text
    } else {
        report FAIL layers $text
    }
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters to the SI pin of the next flop,
# the D pin of a lockup latch, a partition's scan_in pin or the scan_out port of the same index.
proc pass_through {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return ""
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs $mterm }
        if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs $mterm }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
    }
    return ""
}

proc chain_steps {net} {
    set steps {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend steps [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend steps [list partition $iterm]
                }
            } elseif {$pin eq "SI"} {
                lappend steps [list flop $inst]
            } elseif {[string match DLL* [$master getName]] || [string match DHL* [$master getName]]} {
                if {$pin eq "D"} {
                    lappend steps [list latch $inst]
                }
            } else {
                set out [pass_through $inst]
                if {$out ne ""} {
                    lappend nets $out
                }
            }
        }
    }
    return $steps
}

proc check_scan {} {
    global block level
    set flops {}
    set plain 0
    set stitched 0
    set segments {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                    dict set segments "[$inst getName]/[[$iterm getMTerm] getName]" 0
                }
            }
            continue
        }
        if {[$master findMTerm SI] ne "NULL"} {
            dict set flops [$inst getName] 0
            if {[[$inst findITerm SI] getNet] ne "NULL"} {
                incr stitched
            }
        } elseif {[string match DFF* [$master getName]]} {
            incr plain
        }
    }
    if {[dict size $flops] == 0} {
        report FAIL scan "no scan flops, and $plain flops without scan"
        return
    }
    if {$stitched == 0} {
        report FAIL scan "chains not stitched: no SI pin of the [dict size $flops] scan flops is connected"
        return
    }

    set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$bterm getName]]} continue
        $bterm getName
    }]]
    if {[llength $scan_ins] == 0} {
        report FAIL scan "no scan_in ports"
        return
    }
    if {$level eq "rob_port"} {
        set planned [dict size [setting scan_chains]]
        if {$planned != [llength $scan_ins]} {
            report FAIL scan "the flow plans $planned chains for [llength $scan_ins] scan_in ports"
        }
    }

    set lengths {}
    set broken {}
    foreach name $scan_ins {
        regexp {\[(\d+)\]} $name -> index
        set net [[$block findBTerm $name] getNet]
        set length 0
        set ended 0
        while {1} {
            set steps [chain_steps $net]
            if {[llength $steps] != 1} {
                lappend broken "chain $index after $length flops reaches [llength $steps] scan inputs"
                break
            }
            lassign [lindex $steps 0] kind object
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$index\]"} {
                    lappend broken "chain $index ends at [$object getName]"
                }
                set ended 1
                break
            }
            if {$kind eq "partition"} {
                set inst [$object getInst]
                set segment "[$inst getName]/[[$object getMTerm] getName]"
                if {[dict get $segments $segment]} {
                    lappend broken "chain $index loops at $segment"
                    break
                }
                dict set segments $segment 1
                set out [string map {scan_in scan_out} [[$object getMTerm] getName]]
                set net [[$inst findITerm $out] getNet]
                continue
            }
            if {$kind eq "latch"} {
                set net [[$object findITerm Q] getNet]
                continue
            }
            set name [$object getName]
            if {[dict get $flops $name]} {
                lappend broken "chain $index loops at $name"
                break
            }
            dict set flops $name 1
            incr length
            set out [$object findITerm QN]
            if {$out eq "NULL"} {
                set out [$object findITerm Q]
            }
            set net [$out getNet]
        }
        lappend lengths $length
    }

    set missing 0
    dict for {name on_chain} $flops {
        if {!$on_chain} {
            incr missing
        }
    }
    set segments_on 0
    dict for {segment on_chain} $segments {
        incr segments_on $on_chain
    }
    set total [dict size $flops]
    set text "[llength $scan_ins] chains of $lengths flops, [expr {$total - $missing}] of $total scan flops and $segments_on of [dict size $segments] partition chains on a chain, $plain flops without scan"
    if {[llength $broken] > 0} {
        report FAIL scan "[join $broken {, }]; $text"
    } elseif {$missing > 0 || $plain > 0 || $segments_on < [dict size $segments]} {
        report FAIL scan $text
    } else {
        report PASS scan $text
    }
}

# RUN
foreach item $items {
    if {[catch {check_$item} message]} {
        report FAIL $item "could not be checked: $message"
    }
}
if {$failures > 0} {
    puts "FLOORPLAN FAIL $level: $failures items"
    exit 1
}
puts "FLOORPLAN PASS $level"
exit 0
