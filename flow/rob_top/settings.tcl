# PATHS
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rob_top
set port_abstract build/rob_port/abstract
set port_estimate $build/estimate
set_thread_count 4

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set sram_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
set lib_dir $platform/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# The partition is read by its abstract once it exists, else by the stand-in built from its RTL ports.
if {[file exists $port_abstract/rob_port.lef]} {
    set port_lef $port_abstract/rob_port.lef
    set port_slow_lib $port_abstract/rob_port_slow.lib
} else {
    set port_lef $port_estimate/rob_port.lef
    set port_slow_lib $port_estimate/rob_port.lib
}

# The x1p and xp cells (hold buffers among them) are barred as in synthesis, and so is DFFHQx4, which has no
# scan twin.
proc read_views {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::sram_lefs [list $::port_lef]] { read_lef $lef }
    foreach lib [concat $::slow_libs [list $::port_slow_lib]] { read_liberty $lib }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc read_timing {} {
    read_sdc constraints/rob_top.func.sdc
    source $::platform/setRC.tcl
}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set macro_grid 0.432               ;# common multiple of the site width and the M5 pitch
set utilization 0.52
set core_margin 1.08
set south_strip_rows 8
set port_channel 10.0              ;# at most 12 um between partitions
set port_to_band 8.64              ;# first crossbar stage and the clock unit
set band_north_margin 2.16
set bank_height 84.0

# SRAM BAND
# West to east: group 0 data banks, the two address banks around the centre channel, group 1 data banks.
# Each entry is an instance pattern and its orientation. MY turns the pin edge east.
set band_order {
    *u_bank_g0w0* MY  *u_bank_g0w1* R0  *u_bank_g0w2* MY  *u_bank_g0w3* R0
    *u_addr_g0*   MY  *u_addr_g1*   R0
    *u_bank_g1w0* MY  *u_bank_g1w1* R0  *u_bank_g1w2* MY  *u_bank_g1w3* R0
}
set pair_channel 16.2              ;# bank-side registers of two banks, rows of at least 14 um
set centre_channel 24.192          ;# head scan, delivery and acks
set back_gap 2.16                  ;# between the blank edges of neighbouring pairs
set macro_halo 1.08

# CLOCK UNIT
set clock_unit_size {24.0 8.1}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 8.64

# PLACEMENT
set place_density 0.60
