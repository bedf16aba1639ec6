source flow/rob_port/load.tcl
source flow/rob_port/corners.tcl
load_corners $out/route.odb
set ::clock_tree_built 1
read_constraints

# FILLERS
# Fillers carry rails alone. Decap cells are left out because, placed after routing, they can break spacing to
# the wires.
filler_placement $fill_cells
global_connect
check_placement

write_verilog -remove_cells [concat $tap_cell $fill_cells] $out/final.v
save_stage final
