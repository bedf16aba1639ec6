source flow/rob_top/settings.tcl
set ::clock_tree_built 1
read_corner_views $build/route.odb

# FILLERS
# Fillers carry rails alone. Decap cells are left out because, placed after routing, they can break spacing to
# the wires.
filler_placement $fill_cells
global_connect
check_placement

write_db $build/fill.odb
