source flow/rob_port/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $out/place.def

gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.05 $out/placed.png
