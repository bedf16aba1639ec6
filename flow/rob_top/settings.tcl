# PATHS
set platform $::env(FLOW_HOME)/platforms/asap7
# The build folder is build/rob_top; the stand-in floorplan, made before the partition has views, names its own.
set build [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/rob_top"}]
set port_abstract build/rob_port/abstract
set port_estimate $build/estimate
set_thread_count 4

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set sram_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
set lib_dir $platform/lib/NLDM
proc cell_libs {corner} {
    set libs {}
    foreach vt {RVT LVT} {
        lappend libs \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
set slow_libs [concat [cell_libs SS] $sram_libs]

# The partition is read by its routed abstract and Liberty views. Only the stand-in floorplan, asked for by
# TOP_PORT_STANDIN, reads the LEF and Liberty built from its RTL ports. A missing view stops the stage.
if {[info exists ::env(TOP_PORT_STANDIN)] && $::env(TOP_PORT_STANDIN) eq "1"} {
    set port_lef $port_estimate/rob_port.lef
    set port_slow_lib $port_estimate/rob_port.lib
    set port_fast_lib $port_estimate/rob_port.lib
} else {
    set port_lef $port_abstract/rob_port.lef
    set port_slow_lib $port_abstract/rob_port_slow.lib
    set port_fast_lib $port_abstract/rob_port_fast.lib
}
foreach view [list $port_lef $port_slow_lib $port_fast_lib] {
    if {![file exists $view]} {
        puts "Error: partition view $view is not there"
        exit 1
    }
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

    # setRC.tcl replaces the estimate settings of the stages from the clock tree on, so they are read again.
    # Without them the tree stage balanced and repaired on the platform's layer values (run hold-budget-1).
    if {[info exists ::corner_views] && [info exists ::env(LAYOUT_SETTINGS)]} {
        set_wire_rc -clock -layer $::clock_wire_layer
        source $::env(LAYOUT_SETTINGS)
    }
}

# From the clock tree on, both corners are loaded, so that repairs see setup at SS and hold at both. The SRAMs
# have a typical view only, which serves both corners under the SDC's doubled derate.
proc read_corner_views {database} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::sram_lefs [list $::port_lef]] { read_lef $lef }
    define_corners slow fast
    foreach {corner lib_corner port_lib} [list slow SS $::port_slow_lib fast FF $::port_fast_lib] {
        foreach lib [concat [cell_libs $lib_corner] $::sram_libs [list $port_lib]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    read_timing
    set_wire_rc -clock -layer $::clock_wire_layer

    # The router's own settings come last, since its extraction rules replace the wire values above.
    if {[info exists ::env(LAYOUT_SETTINGS)]} {
        source $::env(LAYOUT_SETTINGS)
    }
    set ::corner_views 1
}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set macro_grid 0.432               ;# common multiple of the site width and the M5 pitch
set die_area_budget 116600         ;# the outline's goal of 117,000 um2, less rounding to the grids
set core_margin 1.08
set south_strip_rows 8
set port_channel 5.5               ;# at most 12 um between partitions
set port_row_end 1.08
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
set centre_channel 75.6            ;# slot tables, claim and head scan below, delivery and acks above
set back_gap 2.16                  ;# between the blank edges of neighbouring pairs
set macro_halo 1.08

# CLOCK UNIT
set clock_unit_size {24.0 8.1}

# REGIONS
# Registers are fenced by function, each region sized from its cells' area at this density. Logic whose
# loads all lie in one region joins it, except the bank selects, which stay free to sit where the port
# buses meet.
set region_density 0.60

# Only the clock unit is fenced. Fenced by function, the crossbar's units left global routing short of 80,351
# tracks (every unit fenced), 12,681 (queues, slot tables and delivery free) and 42,032 (queues free), each
# time where the fences packed the crossbar's nets into one channel.
set free_groups {port* queue* bank* addr* slots delivery ahb}
set bank_strip_width 2.916            ;# two scan flops side by side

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
set place_density 0.45
set input_port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer BUFx4f_ASAP7_75t_R

# SCAN
# Each plain flop is replaced by the scan flop of the same drive and Vt. Chains are cut by location into one
# chain per partition, and the lockup latch follows any flop whose tree differs from the next one's.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_count 8
set scan_band_rows 4
set lockup_cell DLLx1_ASAP7_75t_R

# WIRES
# M7 is the only top layer over the partitions.
set min_routing_layer M2
set max_routing_layer M7
set signal_layers $min_routing_layer-$max_routing_layer
set clock_layers M4-M7
set clock_wire_layer M5

# CLOCK TREE
# Targets at SS from the clk_core pin: 595 ps at clk_core registers and 714 ps at divided-clock registers. A
# partition pin gets the target less the partition's own mean latency at SS, read from its routed run.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40
set branch_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
# The balance buffers are LVT like the tree and the partitions' own trees, so that every branch keeps its
# place at FF too. With RVT steps, the top's clk_half registers came 32 ps before the partitions' at FF.
set balance_buffers {BUFx2_ASAP7_75t_L 18.0 BUFx4f_ASAP7_75t_L 12.0}   ;# cell and its step at SS in ps
set balance_buffer_limit 24
set core_insertion 595.0
set divided_insertion 714.0
set port_core_latency 133.8
set port_half_latency 130.7
set shift_delay_buffer BUFx2_ASAP7_75t_R
set shift_delay_limit 16

# TIMING REPAIR
# The kit's hold cells (HB1xp67 to HB4xp67) fall under the xp pattern of dont_use, and are freed for hold
# repair alone. HB4xp67 has the area of BUFx4 and several times its delay.
# Hold is repaired to 10 ps at the tree and to 20 ps on global routes, which is the ECO's 10 ps plus the
# 10.2 ps that 99.9% of near-critical ends lost from the global-route estimate to extraction (run hold-budget-1).
set setup_margin 10
set tree_hold_margin 10
set hold_margin 20
set hold_cells {HB*xp67_ASAP7_75t_*}

# GLOBAL ROUTE
# M2 keeps a quarter of its tracks for pin access. Above it the reserve is smaller, because the east-west
# routes of the crossbar must cross the SRAM band's centre on M4 and M6.
set routing_adjustments {M2 0.25 M3-M7 0.15}

# EXTRACTION
# The technology LEF gives the cuts no resistance. Extraction takes the platform's values (ohms per cut).
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

# FILL
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
