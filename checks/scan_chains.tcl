set check_name CHAINS
source checks/flat_load.tcl

set arguments_file [setting CHECK_CHAINS]
set block [ord::get_db_block]

# Buffers and inverters are known by their Liberty function, since repair also uses clock inverters on
# scan paths.
proc cell_kind {master} {
    global cell_kinds
    if {![info exists cell_kinds($master)]} {
        set cell [get_lib_cells -quiet */$master]
        set cell_kinds($master) other
        if {$cell ne "" && [get_property $cell is_buffer]} {
            set cell_kinds($master) buffer
        } elseif {$cell ne "" && [get_property $cell is_inverter]} {
            set cell_kinds($master) inverter
        }
    }
    return $cell_kinds($master)
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Where the scan path can go from a net: the scan input of the next flop, through a lockup latch, or out
# of a scan port. Buffers and inverters on the way are followed, and every inverter flips the parity.
proc next_stages {net parity seen} {
    upvar $seen visited
    set found {}
    if {[info exists visited([$net getName])]} {
        return {}
    }
    set visited([$net getName]) 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst $parity]
        } elseif {[cell_kind $master] ne "other"} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                set flip [expr {[cell_kind $master] eq "inverter"}]
                lappend found {*}[next_stages $output [expr {$parity ^ $flip}] visited]
            }
        }
    }
    return $found
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
if {![dict size $scan_flops]} {
    give_up chains "the netlist has no scan flop"
}

# CHAINS
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
}]]
if {![llength $inputs]} {
    give_up chains "the netlist has no scan_in port"
}
set arguments [list +chain_count=[llength $inputs]]
set index 0
foreach input $inputs {
    regexp {\[(\d+)\]} $input -> chain
    if {$chain != $index} {
        give_up chains "scan inputs are not numbered from 0: $inputs"
    }
    set net [[$block findBTerm $input] getNet]
    set length 0
    set latches 0
    set parity 0
    set last $input
    while {1} {
        if {$net eq "NULL"} {
            give_up chains "chain $chain is open after $last"
        }
        array unset visited
        set found [next_stages $net $parity visited]
        if {[llength $found] != 1} {
            set what [expr {[llength $found] ? "forks to [llength $found] stages" : "ends"}]
            give_up chains "chain $chain $what after $last (stage $length)"
        }
        lassign [lindex $found 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                give_up chains "chain $chain leaves by $object"
            }
            break
        }
        set last [$object getName]
        if {$kind eq "latch"} {
            incr latches
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {[dict get $scan_flops $last]} {
            give_up chains "chain $chain passes $last a second time"
        }
        dict set scan_flops $last 1
        incr length

        # The flop has only an inverting output.
        set parity [expr {!$parity}]
        set net [[$object findITerm QN] getNet]
    }
    report PASS chains "chain $chain: $input to scan_out\[$chain\], $length flops, $latches lockup latches, [expr {$parity ? "inverted" : "not inverted"}]"
    lappend arguments +chain_length_$chain=$length +chain_inverted_$chain=$parity
    incr index
}

set missed [dict keys [dict filter $scan_flops value 0]]
if {[llength $missed]} {
    report FAIL chains "[llength $missed] scan flops are on no chain, such as [lindex $missed 0]"
}

set handle [open $arguments_file w]
puts $handle [join $arguments "\n"]
close $handle

if {$failures} {
    puts "CHAINS FAIL $level"
    exit 1
}
puts "CHAINS PASS $level: [dict size $scan_flops] scan flops on [llength $inputs] chains"
