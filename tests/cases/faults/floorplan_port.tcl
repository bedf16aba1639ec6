set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(FAULT_IN)
set block [ord::get_db_block]
lassign [list [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]] width height

# PINS OFF THEIR EDGES
place_pin -pin_name clk_core -layer M5 -location [list [expr {$width / 2}] 0] -force_to_die_boundary
place_pin -pin_name lnk_valid -layer M5 -location [list 10.0 $height] -force_to_die_boundary

# PIN IN A CORNER
place_pin -pin_name {egr_out[0]} -layer M5 -location {1.0 0} -force_to_die_boundary

# FLOP OFF ITS CHAIN
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
        puts "fault: [$inst getName] taken off its chain"
        break
    }
}

write_def $::env(FAULT_OUT)
