source flow/rob_top/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs [list $port_lef]] { read_lef $lef }
read_def $build/place.def

# The supply straps are hidden, so that macros and cells show.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/placed.png
