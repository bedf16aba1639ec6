# Stitches one scan chain per clock tree by location, so that no chain needs a lockup latch. Rows are taken
# in bands of four, west to east and back. The stages of a synchronizer stay together and in order, so no
# chain ends on a first stage and each stage but the last feeds only the next flop.
proc stitch_chains {chains band_rows} {
    global row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_height [expr {$band_rows * $row_height * $dbu}]

    dict for {chain clock} $chains {
        # FLOPS OF THIS TREE
        set flops {}
        foreach inst [$block getInsts] {
            set scan_in [$inst findITerm SI]
            if {$scan_in eq "NULL"} {
                continue
            }
            if {[[[$inst findITerm CLK] getNet] getName] ne $clock} {
                continue
            }
            lassign [$inst getLocation] x y
            set band [expr {int($y / $band_height)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend flops [list $inst $band $key]
        }
        set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

        # SYNCHRONIZER STAGES
        set order {}
        set groups {}
        foreach entry $flops {
            set inst [lindex $entry 0]
            if {[regexp {^(.*)\.chain\[([0-9]+)\](.*)$} [$inst getName] -> prefix stage suffix]} {
                set group "$prefix|$suffix"
                if {![dict exists $groups $group]} {
                    lappend order [list group $group]
                }
                dict lappend groups $group [list $stage $inst]
            } else {
                lappend order [list flop $inst]
            }
        }
        set chain_flops {}
        foreach item $order {
            lassign $item kind value
            if {$kind eq "flop"} {
                lappend chain_flops $value
            } else {
                foreach stage [lsort -integer -index 0 [dict get $groups $value]] {
                    lappend chain_flops [lindex $stage 1]
                }
            }
        }

        # CONNECTIONS
        set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in_port connect $previous
        }
        foreach inst $chain_flops {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The RTL ties the scan output low, so the tie cell goes and the port takes the last flop.
        set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out_port getNet]
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            $scan_out_port disconnect
            odb::dbNet_destroy $tie_net
        }
        $scan_out_port connect $previous
        puts "stitch: chain $chain on $clock has [llength $chain_flops] flops"
    }
}
