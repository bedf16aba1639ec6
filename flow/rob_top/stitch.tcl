# Scan chain n runs from scan_in[n] through a share of the top's flops, then through both chains of partition n,
# to scan_out[n]. The clk_core flops are cut into equal shares from west to east, so that each share lies above
# its partition. Within a share, rows are taken in bands from north to south, west to east and back, so that
# the share ends near the partition's north pins.

proc scan_tree {inst} {
    if {[string match u_clock.u_div_* [$inst getName]]} {
        return divider
    }
    set clock [[$inst findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    if {$driver ne "NULL" && [regexp {u_mux_(core|half|quarter)/} [[$driver getInst] getName] -> tree]} {
        return $tree
    }
    error "stitch: no clock root found for [$inst getName]"
}

proc scan_order {flops band_rows} {
    global row_height
    set block [ord::get_db_block]
    set band_height [expr {$band_rows * $row_height * [$block getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        lappend keyed [list $inst [expr {-$band}] [expr {$band % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]

    # The stages of a synchronizer stay together and in order, so that no chain ends on a first stage and each
    # stage but the last feeds only the next flop.
    set order {}
    set groups {}
    foreach entry $keyed {
        set inst [lindex $entry 0]
        if {[regexp {^(.*)\.chain\\?\[([0-9]+)\\?\](.*)$} [$inst getName] -> prefix stage suffix]} {
            set group "$prefix|$suffix"
            if {![dict exists $groups $group]} {
                lappend order [list group $group]
            }
            dict lappend groups $group [list $stage $inst]
        } else {
            lappend order [list flop $inst]
        }
    }
    set chain {}
    foreach item $order {
        lassign $item kind value
        if {$kind eq "flop"} {
            lappend chain $value
            continue
        }
        foreach stage [lsort -integer -index 0 [dict get $groups $value]] {
            lappend chain [lindex $stage 1]
        }
    }
    return $chain
}

# A lockup latch is open while the clock of the stage before it is low, so the next stage takes the data half
# a scan cycle late whatever the skew between the two trees.
proc scan_lockup {name data clock location} {
    global lockup_cell
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $name]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect $clock
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return $output
}

# A latch after a partition chain goes beside the partition's north pins, any other beside its flop.
proc scan_place {inst} {
    if {![[$inst getMaster] isBlock]} {
        return [$inst getLocation]
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $dbu}]
}

proc stitch_top_chains {chain_count band_rows} {
    set block [ord::get_db_block]

    # FLOPS BY TREE
    set trees {core {} half {} quarter {} divider {}}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            dict lappend trees [scan_tree $inst] $inst
        }
    }
    set roots {}
    foreach tree {core half quarter} {
        dict set roots $tree [[[lindex [dict get $trees $tree] 0] findITerm CLK] getNet]
    }
    dict for {tree flops} $trees {
        puts "stitch: [llength $flops] flops on the $tree tree"
    }

    # SHARES FROM WEST TO EAST
    set core [lsort -integer -index 1 [lmap inst [dict get $trees core] { list $inst [lindex [$inst getLocation] 0] }]]
    set core [lmap entry $core { lindex $entry 0 }]
    set share [expr {int(ceil([llength $core] / double($chain_count)))}]

    # The dividers start the chain of the middle partition, beside the clock unit, and the clk_half flops of the
    # clock unit end it. The AHB registers on clk_quarter start the westmost chain.
    set middle [expr {$chain_count / 2}]
    set ports [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rob_port"} continue
        $inst getName
    }]]

    for {set n 0} {$n < $chain_count} {incr n} {
        set port [$block findInst [lindex $ports $n]]
        set segments {}
        if {$n == 0} {
            lappend segments [list quarter [scan_order [dict get $trees quarter] $band_rows]]
        }
        if {$n == $middle} {
            lappend segments [list divider [scan_order [dict get $trees divider] $band_rows]]
        }
        lappend segments [list core [scan_order [lrange $core [expr {$n * $share}] [expr {($n + 1) * $share - 1}]] $band_rows]]
        lappend segments [list core [list "$port 0"]]
        lappend segments [list half [list "$port 1"]]
        if {$n == $middle} {
            lappend segments [list half [scan_order [dict get $trees half] $band_rows]]
        }

        # CONNECTIONS
        set scan_in [$block findBTerm "scan_in\[$n\]"]
        set previous [$scan_in getNet]
        set previous_tree ""
        set lockups 0
        set flops 0
        foreach segment $segments {
            lassign $segment tree members
            if {$previous_tree ne "" && $tree ne $previous_tree} {
                set clock [expr {$previous_tree eq "divider" ? [[[lindex $last 0] findITerm CLK] getNet] : [dict get $roots $previous_tree]}]
                set previous [scan_lockup "scan_lockup_${n}_$lockups" $previous $clock [scan_place [lindex $last 0]]]
                incr lockups
            }
            foreach member $members {
                if {[llength $member] == 2} {
                    # Partition chain: its scan input leaves the scan_in port that the RTL tied it to.
                    lassign $member inst bit
                    set input [$inst findITerm "scan_in\[$bit\]"]
                    $input disconnect
                    $input connect $previous
                    set output [$inst findITerm "scan_out\[$bit\]"]
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$bit"]
                    $output connect $previous
                } else {
                    [$member findITerm SI] connect $previous
                    set previous [[$member findITerm QN] getNet]
                    incr flops
                }
                set last $member
            }
            set previous_tree $tree
        }

        # The RTL ties the scan output low, so the tie cell goes and the port takes the end of the chain.
        set scan_out [$block findBTerm "scan_out\[$n\]"]
        set tie_net [$scan_out getNet]
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            $scan_out disconnect
            odb::dbNet_destroy $tie_net
        }
        $scan_out connect $previous
        puts "stitch: chain $n holds $flops top flops, both chains of [$port getName] and $lockups lockup latches"
    }
}
