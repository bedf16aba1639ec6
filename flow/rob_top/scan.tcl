source flow/rob_top/settings.tcl
read_views
read_db $build/floorplan.odb
read_timing

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN, so the logic is unchanged. SE goes
# to scan_en now, and SI is joined when the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $name -> plain library]} continue
    set master [$db findMaster "[dict get $scan_swap $plain]_$library"]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $inst_name]
    foreach pin {D CLK QN} net $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

set plain_left [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] DFF*]]
if {$plain_left > 0} {
    error "scan: $plain_left flops have no scan twin"
}

write_db $build/scan.odb
