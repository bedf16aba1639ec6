# The README's layout picture: the routed top with the routed partitions drawn as their abstracts.
source flow/rob_top/settings.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs [list $port_lef]] {
    read_lef $lef
}
read_def $build/final.def

# SUPPLY AND FILL HIDDEN
# Straps and fill cells cover everything at this scale, so only macros, cells and signal wires are drawn.
save_image -resolution 0.9 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    doc/images/layout.png
