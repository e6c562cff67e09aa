# ============================================================================
# common.sdc
# Clocks, derates, port budgets and resets of every mode
# ============================================================================

# Periods and port budgets by mode (ps)
#                 clk      cfg_clk   mesh   mem    link   cfg    other
set mode_table {
    func        { 1071.4   2142.8    375    430    590    1070   375  }
    shift       { 10000    10000     4000   4000   4000   4000   4000 }
}
lassign [dict get $mode_table $constraint_mode] \
    clk_period cfg_clk_period mesh_delay mem_delay link_delay cfg_delay other_delay

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 32 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

# The clock unit delivers the shared rising edges of clk and cfg_clk up to
# 25 ps apart at the pins, in either order. The offset is added to the
# uncertainty of the crossings alone. A source latency would also charge it
# to every path inside one clock, whose launch and capture share the edge.
foreach {from to} {clk cfg_clk cfg_clk clk} {
    set_clock_uncertainty -setup [expr {32 + 25}] -from $from -to $to
    set_clock_uncertainty -hold  [expr {8 + 25}]  -from $from -to $to
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# On-chip variation on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros' Liberty has a typical view only, so they take twice the
# margin. An empty list would derate every cell, hence the guard.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late  -cell_delay 1.10 $typical_only
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Each port gets
# exactly one delay of each kind, because a delay with a reference pin can't
# be replaced.
source /opt/signoff/sdc.tcl
set on_clk     [at_mean_arrival clk]
set on_cfg_clk [at_mean_arrival cfg_clk]

proc set_port_budget {arrival delay ports} {
    set inputs  [get_ports -quiet -filter "direction == input"  $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $delay $inputs
        set_input_delay {*}$arrival -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $delay $outputs
        set_output_delay {*}$arrival -min 0      $outputs
    }
}

# Mesh, memory and socket link
set_port_budget $on_clk $mesh_delay {mesh_in_* mesh_out_*}
set_port_budget $on_clk $mem_delay  {mem_in_* mem_out_*}
set_port_budget $on_clk $link_delay {link_in_* link_out_*}

# AXI4-Lite
set_port_budget $on_cfg_clk $cfg_delay {
    cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp* cfg_irq
}

# Test controls
set_port_budget $on_clk $other_delay {test_mode scan_en}

# Scan chains 0 to 14 shift on clk, chain 15 on cfg_clk. In func the scan
# ports keep the ordinary budget, because scan_out carries the last flop of
# its chain in every mode and the SI checks of the flops ignore scan_en.
set clk_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $on_clk     $other_delay $clk_chains
set_port_budget $on_cfg_clk $other_delay {scan_in[15] scan_out[15]}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports are asynchronous in every mode, and only the bounds below
# govern them. Their delays count from the clock edge, because one counted
# from a register's arrival would eat into those bounds by the whole tree.
# In shift, test_mode holds both resets released after their synchronizers,
# so the ports reach nothing but the synchronizers' first stages.
set_port_budget [list -clock clk]     $other_delay rst_n
set_port_budget [list -clock cfg_clk] $cfg_delay   cfg_rst_n

# rst_n is asserted and released without regard to clk, and reaches only
# the flops of its synchronizer. Bound that path to one core period, so that
# the synchronizer and not the wire sets the reset latency.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# An asynchronous input has no hold or removal relation to clk. The
# synchronizer's second stage makes its release safe.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is the AXI4-Lite master's reset, asynchronous to cfg_clk. It
# reaches the first stage of one synchronizer and the clear pins of a second
# one, which drops the response valids at once. Bound both paths to one
# configuration period.
set_max_delay -ignore_clock_latency $cfg_clk_period -from [get_ports cfg_rst_n]

# No hold or removal relation to cfg_clk, as for rst_n
set_false_path -hold -from [get_ports cfg_rst_n]
