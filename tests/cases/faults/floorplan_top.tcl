set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef
set settings [interp create]
$settings eval {proc set_thread_count {args} {}}
$settings eval [list source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/rob_top/settings.tcl"}]]
read_lef [$settings eval {set port_lef}]
read_def $::env(FAULT_IN)
set block [ord::get_db_block]

# SRAM TURNED
set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set inst
}]
set turned [lindex $srams 0]
$turned setPlacementStatus PLACED
$turned setOrient R90
puts "fault: [$turned getName] in R90"

# CELL IN A HALO
set neighbour [lindex $srams 1]
lassign [$neighbour getLocation] x y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {$x - 500}] [expr {$y + 10000}]
        puts "fault: [$inst getName] moved into the halo of [$neighbour getName]"
        break
    }
}

# SRAM BELOW THE BAND
set low [lindex $srams end]
lassign [$low getLocation] x y
$low setPlacementStatus PLACED
$low setLocation $x [expr {$y - 10000}]
puts "fault: [$low getName] moved 10 um south of the band"

# PARTITIONS OUT OF ORDER
set second [$block findInst u_port2]
set third [$block findInst u_port3]
lassign [$second getLocation] x2 y2
lassign [$third getLocation] x3 y3
$second setPlacementStatus PLACED
$third setPlacementStatus PLACED
$second setLocation $x3 $y3
$third setLocation $x2 $y2
puts "fault: u_port2 and u_port3 swapped"

# DELIVERY PIN ON THE WEST EDGE
place_pin -pin_name dlv_valid -layer M4 -location {0 100} -force_to_die_boundary

write_def $::env(FAULT_OUT)
