source flow/rob_top/settings.tcl
read_views
read_db $build/scan.odb
read_timing

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# PARTITIONS
# Port n is placed n-th from the west, all in R0, as a row centred on the core above the south strip.
set ports [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_port"} continue
    $inst getName
}]]
set port_master [[$block findInst [lindex $ports 0]] getMaster]
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]
set port_pitch [expr {ceil(($port_width + $port_channel) / $macro_grid - 1e-6) * $macro_grid}]
set row_width [expr {[llength $ports] * $port_pitch - ($port_pitch - $port_width)}]
set port_x [snap [expr {$core_x + ($core_width - $row_width) / 2}] $macro_grid]
set port_y [expr {$core_y + $south_strip_rows * $row_height}]
foreach name $ports {
    place_macro -macro_name $name -location [list $port_x $port_y] -orientation R0 -exact
    set port_x [expr {$port_x + $port_pitch}]
}
puts [format "macros: %d partitions %.3f x %.3f um at a pitch of %.3f um" [llength $ports] $port_width $port_height $port_pitch]

# SRAM BAND
# Pairs face each other across their logic channel. The band is centred on the core along its north edge,
# with its foot on the M4 pitch, so that the SRAM pins lie on M4 tracks.
set core_top [ord::dbu_to_microns [$core yMax]]
set band_y [expr {floor(($core_top - $band_north_margin - $bank_height) / 0.048) * 0.048}]
set macros {}
foreach {pattern orientation} $band_order {
    set inst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName
    }] $pattern] 0]
    lappend macros $inst $orientation
}
set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $macros 0]] getMaster] getWidth]]
set gaps [list $pair_channel $back_gap $pair_channel $back_gap $centre_channel $back_gap \
    $pair_channel $back_gap $pair_channel 0.0]
set band_width [expr {10 * $sram_width + [tcl::mathop::+ {*}$gaps]}]
set x [snap [expr {$core_x + ($core_width - $band_width) / 2}] $macro_grid]
set index 0
set sram_x {}
foreach {name orientation} $macros {
    place_macro -macro_name $name -location [list $x $band_y] -orientation $orientation -exact
    dict set sram_x $name [list $x $orientation]
    set x [expr {$x + $sram_width + [lindex $gaps $index]}]
    incr index
}
puts [format "macros: SRAM band %.1f um wide at y %.2f um" $band_width $band_y]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}


# ROWS AND TAPS
# Rows are cut around every macro. Row pieces in the partition channels are too short for a tap and are
# dropped, so these channels carry wires only.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo


# REGIONS
# Registers are fenced where their data enter and leave: each port's transport registers above its partition,
# its queue at the foot of the band, each bank's input registers along its SRAM's write pins, the slot tables,
# claim and head scan between the address banks, delivery and acks above them below the north pins, the AHB
# registers at the west pins. The clock unit sits on the die's centre line just above the partitions, below
# the east-west routes that the crossbar's queues send along the foot of the band.
set dbu [$block getDbUnitsPerMicron]
set port_top [expr {$port_y + $port_height}]
set band_top [expr {$band_y + $bank_height}]
set sram_height(fakeram_256x128) $bank_height
set sram_height(fakeram_256x64) [expr {$bank_height / 2}]
set write_pins_y(fakeram_256x128) 39.2
set write_pins_y(fakeram_256x64) 19.1

set members {}
proc add_members {group prefixes} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set plain [string map {\\ {}} $name]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                dict set ::members $name $group
                break
            }
        }
    }
}
for {set port 0} {$port < 8} {incr port} {
    add_members port$port [list "u_core.g_port\[$port\].u_transport."]
    add_members queue$port [list "u_core.g_port\[$port\].u_port."]
}
for {set bank 0} {$bank < 8} {incr bank} {
    add_members bank$bank [list "u_core.g_bank\[$bank\]."]
}
add_members addr0 [list "u_core.g_addr\[0\]."]
add_members addr1 [list "u_core.g_addr\[1\]."]
add_members slots {u_core.u_slot_state. u_core.g_claim[ u_core.u_head_scan.}
add_members delivery {u_core.u_delivery. u_core.u_ack.}
add_members ahb {u_ahb.}
add_members clock {u_clock}

# LOGIC CONES
# A logic cell joins a region when every load of its outputs is already in it. The bank groups take none.
set queue {}
foreach name [dict keys $members] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
set glue 0
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $members $name] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    set group ""
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]] > 0} { set group -; break }
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output} continue
            set load_name [[$load getInst] getName]
            if {![dict exists $members $load_name]} { set group -; break }
            set load_group [dict get $members $load_name]
            if {$group eq ""} { set group $load_group }
            if {$load_group ne $group} { set group -; break }
        }
        if {$group eq "-"} break
    }
    if {$group in {"" "-"} || [string match bank* $group] || [string match addr* $group]} continue
    dict set members $name $group
    incr glue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

set area {}
foreach {name group} $members {
    set master [[$block findInst $name] getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $area $group]} {
        set cell_area [expr {$cell_area + [dict get $area $group]}]
    }
    dict set area $group $cell_area
}
puts [format "regions: %d cells, %d of them logic that joined a region" [dict size $members] $glue]

proc fence {group x0 y0 width height} {
    foreach pattern $::free_groups {
        if {[string match $pattern $group]} {
            puts [format "regions: %-8s %7.1f um2 left to placement" $group [dict get $::area $group]]
            return
        }
    }
    set block [ord::get_db_block]
    set x0 [expr {round($x0 / 0.054) * 0.054}]
    set y0 [expr {round($y0 / $::row_height) * $::row_height}]
    set height [expr {ceil($height / $::row_height) * $::row_height}]
    set region [odb::dbRegion_create $block $group]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu [expr {$x0 + $width}]] [ord::microns_to_dbu [expr {$y0 + $height}]]
    set members [odb::dbGroup_create $region $group]
    set count 0
    foreach {name member_group} $::members {
        if {$member_group eq $group} {
            $members addInst [$block findInst $name]
            incr count
        }
    }
    puts [format "regions: %-8s %5d cells %7.1f um2 in %6.2f x %5.2f um at (%.2f, %.2f), %.0f %%" $group $count \
        [dict get $::area $group] $width $height $x0 $y0 [expr {100 * [dict get $::area $group] / ($width * $height)}]]
}
proc fence_height {group width} {
    expr {[dict get $::area $group] / $::region_density / $width}
}

# Transport registers, above their own partitions
foreach name $ports {
    set port_x [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]]
    regexp {(\d+)$} $name -> port
    set width [expr {$port_width - 2 * $macro_halo}]
    fence port$port [expr {$port_x + $macro_halo}] [expr {$port_top + $macro_halo}] $width [fence_height port$port $width]
}

# Port queues, in port order along the foot of the band. Each queue's request goes to the claim and bank
# arbiters and its grant comes back in the same cycle, which above the outer partitions took 1.9 ns.
set band_x0 [lindex [dict get $sram_x [lindex $macros 0]] 0]
set queue_pitch [expr {$band_width / 8}]
set queue_width [expr {$queue_pitch - $macro_halo}]
for {set port 0} {$port < 8} {incr port} {
    set height [fence_height queue$port $queue_width]
    fence queue$port [expr {$band_x0 + $port * $queue_pitch}] [expr {$band_y - $macro_halo - $height}] $queue_width $height
}

# Bank input registers, along the write pins of their SRAM
proc write_strip {group sram} {
    lassign [dict get $::sram_x $sram] x orientation
    set master [[[ord::get_db_block] findInst $sram] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set strip_x [expr {$orientation eq "MY" ? $x + $width + $::macro_halo : $x - $::macro_halo - $::bank_strip_width}]
    set height [fence_height $group $::bank_strip_width]
    fence $group $strip_x [expr {$::band_y + $::write_pins_y([$master getName])}] $::bank_strip_width $height
}
foreach sram [dict keys $sram_x] {
    if {[regexp {u_bank_g(\d)w(\d)} $sram -> group word]} {
        write_strip bank[expr {4 * $group + $word}] $sram
    } elseif {[regexp {u_addr_g(\d)} $sram -> group]} {
        write_strip addr$group $sram
    }
}

# Slot tables, claim and head scan between the address banks, delivery above them. The regions are checked
# for overlaps when they are all made.
foreach sram [dict keys $sram_x] {
    if {[string match *u_addr_g0* $sram]} { set west_sram $sram }
    if {[string match *u_addr_g1* $sram]} { set east_sram $sram }
}
set centre_west [expr {[lindex [dict get $sram_x $west_sram] 0] + $sram_width}]
set centre_east [lindex [dict get $sram_x $east_sram] 0]
set slot_margin [expr {2 * $macro_halo + $bank_strip_width}]
set slot_width [expr {$centre_east - $centre_west - 2 * $slot_margin}]
lassign $clock_unit_size clock_width clock_height
set centre_x [expr {($centre_west + $centre_east) / 2}]
set slot_y [expr {$band_y + $macro_halo}]
fence slots [expr {$centre_west + $slot_margin}] $slot_y $slot_width [fence_height slots $slot_width]

set delivery_west [lindex [dict get $sram_x $west_sram] 0]
set delivery_width [expr {$centre_east + $sram_width - $delivery_west}]
set delivery_height [fence_height delivery $delivery_width]
fence delivery $delivery_west [expr {$band_top - $delivery_height}] $delivery_width $delivery_height

# The clock unit, on the centre line low in the channel, just above the partitions' clock pins. At the foot
# of the band its divided branch reached the partition pins 45 ps after their target.
set clock_y [expr {$port_top + 4 * $macro_halo}]
fence clock [expr {$centre_x - $clock_width / 2}] $clock_y $clock_width $clock_height

# AHB registers, at the west pins. The bus reset gates hreadyout and hresp on their way from one west pin to
# another, and with the registers on the centre line that path took 690 ps of the 480 ps that the bus budgets
# leave it.
set ahb_width 10.8
fence ahb [expr {$core_x + $macro_halo}] [expr {$band_y + $bank_height / 2}] $ahb_width [fence_height ahb $ahb_width]

set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach other $boxes {
            lassign $other name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "regions [$region getName] and $name overlap"
            }
        }
        lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

write_db $build/macros.odb
