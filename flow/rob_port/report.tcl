source flow/rob_port/load.tcl
source flow/rob_port/corners.tcl
load_corners $out/final.odb
set ::clock_tree_built 1
read_constraints

# EXTRACTION
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# TIMING ON EXTRACTED WIRES
# The timer reads the written SPEF back. Timed straight after extraction in the same session, the clk_half
# registers came out about 30 ps earlier than the SPEF and sign-off put them.
read_spef $out/final.spef
report_clock_skew
report_clock_balance
report_crossings
report_stage_timing
