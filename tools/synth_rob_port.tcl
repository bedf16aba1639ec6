lassign $argv top out sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count 4

# LIBRARIES
# Slow corner only. RVT comes first, so registers and the time unit come from it.
set cell_libs {}
foreach vt {RVT LVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_libs

# DFFHQx4 has no scan twin, so every register is mapped to DFFHQN and swapped for SDFH after the
# floorplan. Scan flops and clock gates are kept out, and the x1p and xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# DESIGN
read_rtl -top $top $sources

# Registers keep their names and polarity so that the netlist can be proved against the RTL register by
# register, and the scan swap finds every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort medium -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints
report_results
report_cell_usage
report_checks -path_count 5
