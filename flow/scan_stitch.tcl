# ============================================================================
# scan_stitch.tcl
# Stitch sixteen scan chains by placement
# ============================================================================

namespace eval scan_stitch {
    # The input that a buffer, an inverter or a clock gate passes on, or NULL
    proc pass_through_input {inst} {
        set inputs {}
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} { incr outputs }
            if {![$iterm isInputSignal]} continue
            if {[$iterm getSigType] eq "CLOCK"} { return $iterm }
            lappend inputs $iterm
        }
        if {[llength $inputs] == 1 && $outputs == 1} { return [lindex $inputs 0] }
        return NULL
    }

    proc is_buffer {inst} {
        expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [pass_through_input $inst] ne "NULL"}
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
        return NULL
    }

    proc is_port {object} {
        string match *dbBTerm $object
    }

    proc driver {net} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return NULL
    }

    proc loads {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend found $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
        return $found
    }

    proc driving_inst {net} {
        set source [driver $net]
        if {$source eq "NULL" || [is_port $source]} { return NULL }
        return [$source getInst]
    }

    # The clock port that reaches a flop's clock pin through buffers,
    # inverters and clock gates. Clock nets are wide, so each net's answer
    # is kept.
    variable port_behind {}

    proc clock_port {flop} {
        variable port_behind
        set net [[$flop findITerm CLK] getNet]
        set walked {}
        set port ""
        while {$net ne "NULL"} {
            if {[dict exists $port_behind $net]} {
                set port [dict get $port_behind $net]
                break
            }
            lappend walked $net
            set source [driver $net]
            if {$source eq "NULL"} break
            if {[is_port $source]} {
                set port [$source getName]
                break
            }
            set input [pass_through_input [$source getInst]]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        foreach net $walked { dict set port_behind $net $port }
        return $port
    }

    # Remove the buffers and ties that a rewired net leaves driving nothing
    proc prune {net} {
        while {$net ne "NULL" && ![llength [loads $net]]} {
            set inst [driving_inst $net]
            if {$inst eq "NULL"} return
            if {![is_buffer $inst] && ![regexp {^TIE} [[$inst getMaster] getName]]} return
            set input [pass_through_input $inst]
            set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $upstream
        }
    }

    # The order in which a chain visits its flops: south along the west half
    # of their spread and back north along the east half, in bands of two
    # microns that alternate direction, so that both ends lie to the north.
    proc route {flops} {
        set block [ord::get_db_block]
        set band_height [expr {2 * [$block getDbUnitsPerMicron]}]
        set xs [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set band [expr {$y / $band_height}]
            set along [expr {$band % 2 ? -$x : $x}]
            if {$x < $middle} {
                lappend west [list [expr {-$band}] $along $flop]
            } else {
                lappend east [list $band $along $flop]
            }
        }
        set order {}
        foreach half [list $west $east] {
            foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
                lappend order [lindex $entry 2]
            }
        }
        return $order
    }

    # A buffer at a scan port, so that every port that switches has one. It
    # goes just inside the core next to the pin, for legalization to settle.
    proc port_buffer {name master port} {
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block $master $name]
        set pin [$port getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        return $buffer
    }
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set clk_flops {}
set cfg_flops {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[string match *u_*reset_sync* [$inst getName]]} {
        error "scan_stitch: synchronizer flop [$inst getName] is a scan flop"
    }
    if {![$inst isPlaced]} { incr unplaced }
    switch -- [scan_stitch::clock_port $inst] {
        clk     { lappend clk_flops $inst }
        cfg_clk { lappend cfg_flops $inst }
        default { error "scan_stitch: no clock port reaches [$inst getName]" }
    }
}
if {$unplaced} {
    error "scan_stitch: $unplaced scan flops are not placed yet"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains 0 to 14 take the clk flops in fifteen strips of equal count from west
# to east. Chain 15 takes the cfg_clk flops, so that no chain crosses a clock.
set by_x {}
foreach flop $clk_flops {
    lappend by_x [list {*}[$flop getLocation] $flop]
}
set by_x [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $by_x]] { lindex $entry 2 }]

set chains {}
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
    set end [expr {($chain + 1) * [llength $by_x] / 15}]
    lappend chains [scan_stitch::route [lrange $by_x $start [expr {$end - 1}]]]
    set start $end
}
lappend chains [scan_stitch::route $cfg_flops]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set chain_folder [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : [pwd]}]
set chain_file [file join $chain_folder scan_chains.txt]
set listing [open $chain_file w]
puts $listing "# SDFH has only QN, so every stage inverts: after n shifts scan_out\[k\]"
puts $listing "# shows scan_in\[k\] inverted when chain k holds an odd number of flops."
puts $listing "# chain position instance"

for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan_stitch: chain $chain has no flops"
    }
    regexp {_ASAP7_75t_\w+$} [[[lindex $flops 0] getMaster] getName] vt
    set buffer_master [$db findMaster BUFx2$vt]

    # scan_in[k] to the first SI, through the port's buffer
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $net
    }
    set loads [scan_stitch::loads $net]
    if {![llength $loads]} {
        set buffer [scan_stitch::port_buffer "scan_in_buffer_$chain" $buffer_master $port]
        [scan_stitch::pass_through_input $buffer] connect $net
        set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        [$buffer findITerm Y] connect $net
    } elseif {[llength $loads] == 1 && [scan_stitch::is_buffer [[lindex $loads 0] getInst]]} {
        set net [scan_stitch::output_net [[lindex $loads 0] getInst]]
    }
    if {$net eq "NULL" || [llength [scan_stitch::loads $net]]} {
        error "scan_stitch: scan_in\[$chain\] already drives logic"
    }
    set previous $net

    # QN of each flop to SI of the next
    foreach flop $flops {
        set si [$flop findITerm SI]
        set temporary [$si getNet]
        $si disconnect
        $si connect $previous
        scan_stitch::prune $temporary
        set previous [[$flop findITerm QN] getNet]
    }

    # Last QN to scan_out[k], in place of the constant that synthesis left.
    # Walk back from the port through its own buffers to the tie.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set load $port
    set net [$port getNet]
    while {$net ne "NULL" && [llength [scan_stitch::loads $net]] == 1} {
        set inst [scan_stitch::driving_inst $net]
        if {$inst eq "NULL" || ![scan_stitch::is_buffer $inst]} break
        set load [scan_stitch::pass_through_input $inst]
        set net [$load getNet]
    }
    if {$net ne "NULL"} {
        set tie [scan_stitch::driving_inst $net]
        if {$tie ne "NULL" && ![regexp {^TIE} [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not by a constant"
        }
    }
    if {[scan_stitch::is_port $load]} {
        set buffer [scan_stitch::port_buffer "scan_out_buffer_$chain" $buffer_master $port]
        $port disconnect
        set port_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
        $port connect $port_net
        [$buffer findITerm Y] connect $port_net
        set load [scan_stitch::pass_through_input $buffer]
    } else {
        $load disconnect
    }
    $load connect $previous
    if {$net ne "NULL"} {
        scan_stitch::prune $net
    }

    set position 0
    foreach flop $flops {
        puts $listing "$chain $position [$flop getName]"
        incr position
    }
    puts [format "scan_stitch: chain %2d  %6d flops" $chain [llength $flops]]
}
close $listing
puts "scan_stitch: chain list in $chain_file"

# The port buffers made here join the supply nets like every other cell
global_connect
