set channel [open $env(FAULT_IN)]
set text [read $channel]
close $channel

# DIE MADE 2.4:1
# The north edge is raised, which leaves the width as placed and adds area too.
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text line west south east north]} {
    puts "fault: $env(FAULT_IN) has no rectangular DIEAREA"
    exit 1
}
set north [expr {$south + round(($east - $west) / 2.4)}]
set text [string map [list $line "DIEAREA ( $west $south ) ( $east $north ) ;"] $text]
puts "fault: die north edge moved to $north"

set channel [open $env(FAULT_OUT) w]
puts -nonewline $channel $text
close $channel
