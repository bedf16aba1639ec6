source flow/rob_port/load.tcl
load_stage $out/gpl.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# OUTLINE AND UTILIZATION
# Utilization is that of the floorplan: every cell but the taps over the core, before placement buffers.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {abs($width - $die_width) > 0.001} {
    lappend failures "die width $width um, planned $die_width um"
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $tap_cell && ![string match rebuffer* [$inst getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used [expr {$cell_area / $core_area}]
if {$used > $utilization + 0.01} {
    lappend failures [format "utilization %.1f%%, planned %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# PIN SIDES
set south_names [lmap port [get_ports $south_pins] {get_property $port name}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    set wanted [expr {$name in $south_names ? "south" : "north"}]
    if {$side ne $wanted} {
        lappend failures "$name on the $side edge"
    }
    if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend failures "$name on [[$box getTechLayer] getName]"
    }
    if {$name in $clock_pins && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 2 * $clock_pin_spacing * $dbu} {
        lappend failures "$name is not at the middle of the north edge"
    }
}

# SUPPLY PINS
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $max_routing_layer} {
                lappend failures "$net pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN to its scan_out port, across the buffers
# and inverters that placement and repair put on the way.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [scan_successor [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    return ""
}

set flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        lappend failures "[$inst getName] is not a scan flop"
    }
    if {[string match SDFH* $name]} {
        incr flops
    }
}
set stitched 0
dict for {chain clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        lassign [scan_successor $net] kind next
        if {$kind ne "flop"} {
            break
        }
        if {[[[$next findITerm CLK] getNet] getName] ne $clock} {
            lappend failures "[$next getName] in chain $chain is not on $clock"
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$kind ne "port" || [$next getName] ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain does not end at scan_out\[$chain\]"
    }
    puts "check: chain $chain on $clock holds $length flops"
    incr stitched $length
}
if {$stitched != $flops} {
    lappend failures "$stitched of $flops scan flops are on a chain"
}

puts [format "check: die %.2f x %.2f um, floorplan utilization %.1f%%, %d scan flops" \
    $width $height [expr {100 * $used}] $flops]
if {[llength $failures] > 0} {
    error "check: [join $failures {; }]"
}
puts "check: floorplan, pins and scan chains as planned"
