source flow/rob_port/load.tcl
source flow/rob_port/stitch.tcl
load_stage $out/pdn.odb

# FIRST PLACEMENT
global_placement -timing_driven -density $placement_density

# SCAN CHAINS
stitch_chains $scan_chains $scan_band_rows

# PLACEMENT WITH THE CHAINS
global_placement -incremental -timing_driven -density $placement_density

write_verilog -remove_cells {TAPCELL*} $out/gpl.v
save_stage gpl
