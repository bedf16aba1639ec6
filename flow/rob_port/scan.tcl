source flow/rob_port/load.tcl
load_stage $out/floorplan.odb

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN, so the functional logic is
# unchanged. SE goes to scan_en now, and SI is joined when the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_swap {
        if {![string match ${plain}_* $name]} {
            continue
        }
        set master [$db findMaster [string map [list $plain $scan] $name]]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $inst_name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
        break
    }
}
puts "scan: $swapped flops swapped"

set plain_left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
if {$plain_left > 0} {
    error "scan: $plain_left flops have no scan twin"
}

save_stage scan
