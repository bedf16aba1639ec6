# The README's layout picture: the routed top, with the partitions drawn as their abstracts. The eight partitions,
# the ten SRAMs and the clock unit's fence are outlined and named above the wiring, so that the SRAM band under the
# crossbar's wires stays readable. PICTURE_OUT names the file (default doc/images/layout.png).
source flow/rob_top/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs [list $port_lef]] {
    read_lef $lef
}
read_def $build/final.def
set block [ord::get_db_block]
set out [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "doc/images/layout.png"}]

proc box_of {inst} {
    set bbox [$inst getBBox]
    return [list [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]] \
        [ord::dbu_to_microns [$bbox xMax]] [ord::dbu_to_microns [$bbox yMax]]]
}

# PARTITIONS, SRAMS AND THE CLOCK UNIT'S FENCE
# Their outlines and names are drawn over the picture of the wiring by ImageMagick, from the boxes found here.
set ports {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rob_port"} {
        lappend ports $inst
    } elseif {[string match fakeram_* $master]} {
        lappend srams $inst
    }
}
if {[llength $ports] != 8 || [llength $srams] != 10} {
    puts "Error: picture: [llength $ports] partitions and [llength $srams] SRAMs found, 8 and 10 expected"
    exit 1
}
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$region getName] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]]
    }
}
if {[llength $fences] == 0} {
    puts "Error: picture: no fence found"
    exit 1
}

# WIRING
# Straps and fill cells cover everything at this scale, so only macros, cells and signal wires are drawn.
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]
set base [file rootname $out].wiring.png
save_image -resolution 0.25 -area [list 0 0 $die_w $die_h] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $base

# OUTLINES AND NAMES
# Pixels per micron come from the picture's own width, and y runs downwards in the picture.
set size [exec identify -format "%w %h" $base]
lassign $size width height
set sx [expr {$width / $die_w}]
set sy [expr {$height / $die_h}]
proc px {x} { return [expr {round($x * $::sx)}] }
proc py {y} { return [expr {round(($::die_h - $y) * $::sy)}] }
# Every outline is drawn before any text, since a turned text turns the outlines drawn after it.
set outlines {}
set texts {}
# $(1) box, $(2) colour, $(3) text, $(4) point size, $(5) where the text goes: inside, or above the box, or
# inside and turned to read downwards (for the narrow SRAMs)
proc mark {box colour text points {where inside}} {
    lassign $box x0 y0 x1 y1
    lappend ::outlines -fill none -stroke $colour -strokewidth 4 \
        -draw "rectangle [px $x0],[py $y1] [px $x1],[py $y0]"
    switch $where {
        inside { set at +[expr {[px $x0] + 8}]+[expr {[py $y1] + 8}] }
        above  { set at +[px $x0]+[expr {[py $y1] - 2 * $points - 6}] }
        turned { set at 90x90+[expr {[px $x1] - 6}]+[expr {[py $y1] + 8}] }
    }
    lappend ::texts -stroke none -fill $colour -undercolor {#000000c0} -pointsize $points -gravity NorthWest \
        -annotate $at $text
}
foreach inst $ports {
    mark [box_of $inst] {#ffffff} "[$inst getName]\nrob_port" 28
}
foreach inst $srams {
    regsub {\.u_sram$} [$inst getName] {} short
    mark [box_of $inst] {#ffff00} "$short  [[$inst getMaster] getName]" 16 turned
}
foreach fence $fences {
    lassign $fence name box
    mark $box {#00ff00} "fence: $name unit" 22 above
}
exec convert $base -font DejaVu-Sans-Bold {*}$outlines {*}$texts $out
file delete $base
puts "picture: $out, $width x $height pixels, [llength $ports] partitions, [llength $srams] SRAMs, [llength $fences] fence box(es)"
