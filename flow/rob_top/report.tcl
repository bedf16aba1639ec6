source flow/rob_top/settings.tcl
source flow/rob_top/clocks.tcl
set ::clock_tree_built 1
read_corner_views $build/final.odb

# EXTRACTION
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# TIMING ON EXTRACTED WIRES
# The SPEF is read back before timing, as in the partition, whose clock arrivals came out early when timed
# straight after extraction in the same session.
read_spef $build/final.spef
foreach corner {slow fast} {
    report_clock_targets $corner
}
report_clock_skew
report_stage_timing

# PARTITION ENABLES
# scan_en is timed on clk_half at the top as in the partition, whose budget for it is 500 ps after the
# clk_half registers' mean arrival.
report_checks -to [get_pins u_port*/scan_en] -group_path_count 8 -format end
