# ============================================================================
# scan_reorder.tcl
# Reorder each scan chain by clock tree leaf
# ============================================================================

# Chains are stitched by location before the tree exists, so neighbours in a
# chain often hang on different leaves, and the shift path between them
# needs hold buffers for the skew and the derates that the two branches do
# not share. Each chain keeps its flops and its ends; only the order changes,
# so that the flops of one leaf follow each other and a chain changes leaf
# only where it must.

namespace eval scan_reorder {
    proc is_buffer {inst} {
        expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
    }

    proc output_iterm {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return NULL
    }

    proc input_iterm {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { return $iterm }
        }
        return NULL
    }

    proc driver_inst {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        return NULL
    }

    proc load_count {net} {
        set count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr count }
        }
        return $count
    }

    # Remove buffers that a rewired net leaves driving nothing
    proc prune {net} {
        while {$net ne "NULL" && [load_count $net] == 0} {
            set inst [driver_inst $net]
            if {$inst eq "NULL" || ![is_buffer $inst]} return
            set upstream [[input_iterm $inst] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $upstream
        }
    }
}

set block [ord::get_db_block]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Each chain is walked from its scan_in port, through buffers, from QN to
# the next SI.
proc scan_reorder::next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[is_buffer $inst]} {
            set found [next_flop [[output_iterm $inst] getNet]]
            if {$found ne "NULL"} { return $found }
        }
    }
    return NULL
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set flop [scan_reorder::next_flop $net]
    while {$flop ne "NULL"} {
        lappend flops $flop
        if {[llength $flops] > 100000} {
            error "scan_reorder: chain $chain does not end"
        }
        set flop [scan_reorder::next_flop [[$flop findITerm QN] getNet]]
    }
    if {![llength $flops]} {
        error "scan_reorder: scan_in\[$chain\] reaches no scan flop"
    }
    dict set chains $chain $flops
}

# ----------------------------------------------------------------------------
# Reorder and rewire
# ----------------------------------------------------------------------------
set leaf_changes_before 0
set leaf_changes_after 0
foreach chain [dict keys $chains] {
    set flops [dict get $chains $chain]

    # Leaves in the order in which the chain first meets them
    set groups [dict create]
    set previous_leaf ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend groups $leaf $flop
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes_before }
        set previous_leaf $leaf
    }
    set order [concat {*}[dict values $groups]]
    incr leaf_changes_after [expr {[dict size $groups] - 1}]

    # The chain's ends: the net into the first SI, and the pin that the last
    # QN drives toward scan_out, found from the port through its buffers
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail_load $port
    set net [$port getNet]
    while {1} {
        set inst [scan_reorder::driver_inst $net]
        if {$inst eq "NULL" || ![scan_reorder::is_buffer $inst]} break
        set tail_load [scan_reorder::input_iterm $inst]
        set net [$tail_load getNet]
    }
    if {[scan_reorder::driver_inst $net] ne [lindex $flops end]} {
        error "scan_reorder: scan_out\[$chain\] is not driven by the last flop of its chain"
    }

    set old_nets {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    $tail_load disconnect

    set previous $head_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $tail_load connect $previous

    foreach net [lsort -unique $old_nets] {
        if {[$block findNet [$net getName]] eq "NULL"} continue
        scan_reorder::prune $net
    }
    dict set chains $chain $order
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
set listing [open $chain_file w]
puts $listing "# SDFH has only QN, so every stage inverts: after n shifts scan_out\[k\]"
puts $listing "# shows scan_in\[k\] inverted when chain k holds an odd number of flops."
puts $listing "# chain position instance"
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        puts $listing "$chain $position [$flop getName]"
        incr position
    }
}
close $listing
puts "scan_reorder: leaf changes along the chains $leaf_changes_before before, $leaf_changes_after after"
