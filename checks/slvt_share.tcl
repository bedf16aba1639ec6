set limit_pct 25.0
set keywords {module input output inout wire reg logic tri supply0 supply1 assign parameter localparam
    defparam genvar generate endgenerate timescale}

proc fail {text} {
    puts "FAIL slvt         $text"
    exit 1
}

# Kit cells by threshold flavour. Taps, fill and decap carry no logic and are left out of the count.
proc flavour {master} {
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$} $master -> cell vt]} {
        return ""
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        return physical
    }
    return $vt
}

proc count_def {text file} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        fail "$file has no COMPONENTS section"
    }
    set lines [split [string range $text $start+1 $end-1] "\n"]
    if {![regexp {^COMPONENTS\s+(\d+)\s*;} [lindex $lines 0] -> declared]} {
        fail "$file: cannot read '[lindex $lines 0]'"
    }
    set masters {}
    foreach line [lrange $lines 1 end] {
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    }
    if {[llength $masters] != $declared} {
        fail "$file declares $declared components and [llength $masters] could be read"
    }
    return $masters
}

proc count_verilog {text file} {
    global keywords
    set plain {}
    while {[set open [string first "/*" $text]] >= 0} {
        set close [string first "*/" $text $open]
        if {$close < 0} {
            fail "$file: a comment is not closed"
        }
        append plain [string range $text 0 $open-1] " "
        set text [string range $text $close+2 end]
    }
    append plain $text
    set text [join [lmap line [split $plain "\n"] {regsub {//.*$} $line ""}] "\n"]
    regsub -all {\mendmodule\M} $text " ; " text
    set defined [lmap {match name} [regexp -all -inline {\mmodule\s+(\w+)} $text] {set name}]
    set masters {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [string index $statement 0] eq "`"} {
            continue
        }
        if {![regexp {^(\S+)} $statement -> first]} {
            continue
        }
        if {$first in $keywords} {
            continue
        }
        if {![regexp {^\w+$} $first]} {
            fail "$file: cannot read the statement '[string range $statement 0 60]'"
        }
        if {$first in $defined || [flavour $first] ne "" || [string match fakeram* $first] || $first eq "rob_port"} {
            lappend masters $first
        } else {
            fail "$file: '$first' is neither a kit cell, a macro nor a module of the netlist"
        }
    }
    return [lmap master $masters {
        if {$master in $defined} continue
        set master
    }]
}

# COUNT
if {[llength $argv] != 1} {
    fail "usage: tclsh checks/slvt_share.tcl NETLIST.v|LAYOUT.def"
}
set file [lindex $argv 0]
if {[catch {open $file} channel]} {
    fail "cannot read $file"
}
set text [read $channel]
close $channel
if {[string match *.def $file]} {
    set masters [count_def $text $file]
} else {
    set masters [count_verilog $text $file]
}

set cells 0
set slvt 0
foreach master $masters {
    set vt [flavour $master]
    if {$vt eq "" || $vt eq "physical"} {
        continue
    }
    incr cells
    if {$vt eq "SL"} {
        incr slvt
    }
}
if {$cells == 0} {
    fail "$file holds no standard cells"
}
set share [expr {100.0 * $slvt / $cells}]
set text [format "%d of %d standard cells in %s are SLVT (%.1f%%), at most %.0f%%" $slvt $cells $file $share $limit_pct]
if {$share > $limit_pct} {
    fail $text
}
puts "PASS slvt         $text"
exit 0
