set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set ::timing_corner SS
set ::clock_tree_built 1

# LEVEL
if {$level eq "rob_port"} {
    source flow/rob_port/config.tcl
    set lefs [concat [list $tech_lef] $cell_lefs]
    set libs [corner_libs SS]
    set database $out/final.odb
    set spef $out/final.spef
} else {
    source flow/rob_top/settings.tcl
    set lefs [concat [list $tech_lef] $cell_lefs $sram_lefs [list $port_abstract/rob_port.lef]]
    set libs [concat [cell_libs SS] $sram_libs [list $port_abstract/rob_port_slow.lib]]
    set database $build/final.odb
    set spef build/handoff/rob_top/rob_top_slow.spef
}

foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database

# TIMING
set source constraints/$level.$mode.sdc
read_spef $spef
read_sdc $source
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# REFERENCE REGISTERS
# The committed constraints tie each port budget to the register nearest the mean arrival of its clock,
# which the sign-off command's helper finds. An integrator may not have the helper, so the shipped copy names
# the register that the helper found on this layout at SS. Brackets in its name are escaped, since get_pins
# takes the name as a pattern.
set file [open $source]
set text [read $file]
close $file
set found {}
foreach call [lsort -unique [regexp -all -inline {at_mean_arrival \w+} $text]] {
    set clock [lindex $call 1]
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "handoff: $clock has no reference register"
    }
    set pin [string map {[ \\[ ] \\]} [get_full_name [lindex $words 3]]]
    puts [format "handoff: %s %s reference %s, mean arrival %.1f ps" $mode $clock $pin [mean_clock_arrival $clock]]
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    append found "\n#   $clock $pin"
}
set helper {source /opt/signoff/sdc.tcl}
set note "# Port budgets count from these registers, each nearest the mean arrival of its clock at SS:$found"
set text [string map [list $helper $note] $text]

set file [open build/handoff/$level/$level.$mode.sdc w]
puts -nonewline $file $text
close $file
