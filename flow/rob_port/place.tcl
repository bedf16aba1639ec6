source flow/rob_port/load.tcl
load_stage $out/gpl.odb

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the top sees one known pin load and drive.
buffer_ports

# DESIGN RULES
# scan_en and the resets fan out to every flop and get their buffer trees here.
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 3 \
    -fields {slew cap fanout} -format full
report_checks -path_delay min -group_path_count 3 -format full
report_wns
report_tns
report_worst_slack -min

write_verilog -remove_cells {TAPCELL*} $out/place.v
save_stage place
