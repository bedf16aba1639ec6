set out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/rob_top"}]/synth
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out
set_thread_count 4

# LIBRARIES
# RVT is named first, so registers and clock cells come from it. The SRAM and partition views come last,
# because the first file sets the time unit.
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
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
# The partition's slow view, when PORT_LIB names it, must be there. Only the stand-in netlist is made without.
if {[info exists ::env(PORT_LIB)]} {
    if {![file exists $::env(PORT_LIB)]} {
        puts "Error: partition view $::env(PORT_LIB) is not there"
        exit 1
    }
    read_liberty $::env(PORT_LIB)
}

# DFFHQx4 has no scan twin, and the x1p and xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# DESIGN
set files [lsort [glob rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv]]
set sources [concat [lsearch -all -inline $files *_pkg.sv] [lsearch -all -inline -not $files *_pkg.sv]]
read_rtl -top rob_top -blackbox rob_port $sources

# Registers keep their names and polarity so that the netlist can be proved against the RTL register by
# register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff constraints/rob_top.func.sdc

synthesize -effort medium -stages $out/stages
write_netlist $out/rob_top.v
write_hints $out/hints
report_results
report_cell_usage
