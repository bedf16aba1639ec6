source flow/rob_port/load.tcl
load_stage $out/pins.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 rails follow the rows. M5 straps run north to south and the M6 straps across them are the
# partition's supply pins, which the top reaches from its M7 straps. Straps stop at the core edge, clear of
# the M5 signal pins on the die edge.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# SUPPLY CHECK
# The grid is checked here and not after global placement, where the cells stand off their rows and would be
# taken for cut off. Until then only the straps, the rails and the fixed taps are judged.
set supply_nets {POWER VDD GROUND VSS}
set instances 0
set supply_pins 0
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    set types {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply_nets $type]} {
            continue
        }
        lappend types $type
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach type {POWER GROUND} {
        if {$type ni $types} {
            lappend unconnected "[$inst getName] without a [string tolower $type] pin"
        }
    }
    incr instances
    incr supply_pins [llength $types]
}
set grid_faults {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} {
        puts "supply: $net grid is not connected"
        lappend grid_faults $net
    }
}
puts "supply: $instances instances, $supply_pins supply pins checked, [llength $unconnected] unconnected,\
    [llength $grid_faults] grid faults"
if {[llength $unconnected] > 0} {
    error "supply: [llength $unconnected] unconnected, among them [join [lrange $unconnected 0 4] {, }]"
}
if {[llength $grid_faults] > 0} {
    error "supply: grid of [join $grid_faults { and }] not connected"
}

save_stage pdn
