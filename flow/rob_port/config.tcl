set out build/rob_port
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
set vts {RVT LVT}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
proc corner_libs {corner} {
    global lib_dir vts
    set libs {}
    foreach vt $vts {
        lappend libs \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# FLOORPLAN
# The width is set by the top's row of eight partitions at a pitch of 70.85 um with 5.5 um channels, which
# fills a die of 2.75:1. The height follows from the scan-inserted cell area at the starting utilization.
set die_width 65.34
set core_margin 0.54
set utilization 0.54
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
# One chain per clock tree, so no chain needs a lockup latch inside the partition.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {
    0 clk_core
    1 clk_half
}
set scan_band_rows 4

# PINS
# All pins are on M5, one track in three, so the 317 north pins take 46 um of the 65 um edge.
set pin_layer M5
set pin_track_step 3
set pin_corner_keepout 3.0
set south_pins {lnk_valid lnk_sop lnk_eop lnk_data* lnk_hdr* credit* egr_out*}
set clock_pins {clk_core clk_half}
set clock_pin_spacing 1.92

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 6.48
set m6_strap_width 0.288
set m6_strap_pitch 6.48

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
set placement_density 0.62

# CLOCK TREE
# The partition's own trees have 150 ps of insertion and 50 ps of skew in the budget, and the skew bound
# keeps 10 ps of that for routing. The buffers are LVT because clk_half, with 3,340 sinks, took 190 ps on
# RVT ones. clk_half reaches its pin 119 ps after clk_core at SS and 65 ps after it at FF, as the SDC's source
# latency gives it.
set clock_layer M5
set clock_routing_layers M4-M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40
set clock_pin_offsets {slow 119 fast 65}
set balance_buffer BUFx4f_ASAP7_75t_L
set balance_buffer_limit 8

# TIMING REPAIR
# The kit's hold cells (HB1xp67 to HB4xp67) fall under the xp pattern of dont_use, and are freed for hold
# repair alone. HB4xp67 has the area of BUFx4 and several times its delay.
# Hold is repaired to 10 ps at the tree, where global routing repairs again, and to 12 ps on global routes:
# 6 ps for the ends that lose most from the global-route estimate to extraction (99.9% lose less, run
# hold-budget-1) and 6 ps for the loss of a partition's hold in the flat design.
set setup_margin 10
set tree_hold_margin 10
set hold_margin 12
set hold_cells {HB*xp67_ASAP7_75t_*}

# GLOBAL ROUTE
set routing_adjustment 0.25

# EXTRACTION
# The technology LEF gives the cuts no resistance. Extraction takes the platform's values (ohms per cut).
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
