source flow/rob_port/load.tcl
source flow/rob_port/corners.tcl
load_corners $out/place.odb

# CROSSINGS BEFORE THE TREE
estimate_parasitics -placement
report_crossings

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}

# TREE BALANCE
# clk_half has five times the sinks of clk_core and one level more. Buffers ahead of the clk_core root bring
# its registers to the same mean insertion, so that the offset at the crossing registers is that of the pins
# and both trees fit the top's insertion targets.
set ::clock_tree_built 1
read_constraints
set step 0.0
for {set count 0} {$count < $balance_buffer_limit} {incr count} {
    estimate_parasitics -placement
    set lag [expr {[mean_clock_arrival clk_half slow] - [mean_clock_arrival clk_core slow] - [dict get $clock_pin_offsets slow]}]
    puts [format "balance: clk_half registers %.1f ps behind clk_core after %d buffers" $lag $count]
    if {$count > 0} {
        set step [expr {$last_lag - $lag}]
    }
    if {$lag < $step / 2} {
        break
    }
    set last_lag $lag
    set_dont_touch [insert_buffer -net clk_core -buffer_cell $balance_buffer -buffer_name clk_core_balance]
}

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which exists only now.
read_constraints
estimate_parasitics -placement
report_clock_balance

# CROSSINGS AFTER THE TREE
report_crossings

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_hold $tree_hold_margin

# LEGAL PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_stage_timing

save_stage cts
