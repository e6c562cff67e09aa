# ============================================================================
# cts.tcl
# cfg_clk tree delayed to clk, port budgets on the tree, repair
# ============================================================================

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the clock pins of a clock's flops
proc flop_clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# ----------------------------------------------------------------------------
# cfg_clk insertion delay
# ----------------------------------------------------------------------------
# Every crossing between clk and cfg_clk is timed in one core period, so
# the small cfg_clk tree is delayed at its root by a buffer chain until its
# flops see the clk tree's mean arrival.
set clk_mean [flop_clock_mean clk]
set cfg_port_net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
set root_location [[[lindex [$cfg_port_net getITerms] 0] getInst] getLocation]
set root_x [expr {[lindex $root_location 0] / 1000.0}]
set root_y [expr {[lindex $root_location 1] / 1000.0}]

set delay_count 0
while {$delay_count < 32} {
    set gap [expr {$clk_mean - [flop_clock_mean cfg_clk]}]
    puts [format "cfg_clk tree: %d delay buffers, %.1f ps behind clk" $delay_count $gap]
    if {$gap < 12} break
    insert_buffer -net [$cfg_port_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $root_x $root_y] \
        -buffer_name cfg_clk_delay_$delay_count -net_name cfg_clk_delay_net_$delay_count
    incr delay_count
    estimate_parasitics -placement
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The SDC counts port budgets from the mean clock arrival at the registers,
# so it is read again. Old port delays are dropped first, because a delay
# with a reference pin does not replace one without.
foreach clock {clk cfg_clk} {
    unset_input_delay  -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------
if {[info exists ::env(SCAN_REORDER_TCL)] && $::env(SCAN_REORDER_TCL) ne ""} {
    source $::env(SCAN_REORDER_TCL)
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at both, with the tree in place
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
