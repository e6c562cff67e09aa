# ============================================================================
# check_floorplan.tcl
# Hold the placed design to floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization    52.0   ;# % of the placeable area
set utilization_tolerance  2.0   ;# points either way, before the outline is resized
set halo                   2.0   ;# um around every macro
set south_keepout         16.0   ;# um from the south core edge to any macro
set channel                14.0   ;# um between the macros of a facing pair
set slvt_limit            32.0   ;# % of logic cells
set signal_layers         {M1 M7}
set notch_gap              0.11  ;# um, notch pins short of the edge
set chain_count           16
set synchronizers         *u_*reset_sync*

# Revision B cedes the south strip (specification, section 8.4). Its
# starting utilization rises by the ratio of placeable areas, and the
# directory row keeps only 7.9 um of the memory band below it.
if {[info exists ::env(FLOORPLAN_REVISION)] && $::env(FLOORPLAN_REVISION) eq "B"} {
    set target_utilization 57.3
    set south_keepout       7.9
}

# Edge and layers of each interface's pins. The first pattern that matches
# a port holds.
set pin_plan {
    link_*       west          {M4 M6}
    mem_*        south         {M5 M7}
    mesh_in_*    notch_west    {M4 M6}
    mesh_out_*   notch_south   {M5 M7}
    *            north         {M5 M7}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The placed design (DEF or odb) and the flow's settings come from the
# environment that the flow exports.
foreach name {PLACED_DESIGN MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        puts "FAIL  setup                  $name is not set"
        exit 1
    }
}
if {[file extension $::env(PLACED_DESIGN)] eq ".odb"} {
    read_db $::env(PLACED_DESIGN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
        read_lef $lef
    }
    read_def $::env(PLACED_DESIGN)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Misses listed in signoff/pending under floorplan_ITEM (revision A) or
# floorplan_b_ITEM (revision B) are reported but do not fail the check. A
# listed item that passes fails, so that its row is taken out.
set pending_prefix [expr {[info exists ::env(FLOORPLAN_REVISION)] && $::env(FLOORPLAN_REVISION) eq "B" ? "floorplan_b_" : "floorplan_"}]
set pending_keys {}
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match ${pending_prefix}* $key]} {
            lappend pending_keys [string range $key [string length $pending_prefix] end]
        }
    }
    close $pending_file
}

namespace eval check {
    variable failures 0
    variable listed 0

    proc verdict {item passed text {details {}}} {
        variable failures
        variable listed
        set is_listed [expr {$item in $::pending_keys}]
        if {$passed && $is_listed} {
            puts [format "FAIL  %-20s %s (passes, but signoff/pending lists it as a miss)" $item $text]
            incr failures
            return
        }
        if {!$passed && $is_listed} {
            puts [format "MISS  %-20s %s (listed in signoff/pending)" $item $text]
            incr listed
            return
        }
        puts [format "%-4s  %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
        if {!$passed} {
            incr failures
            foreach line [lrange $details 0 9] { puts "        $line" }
            if {[llength $details] > 10} { puts "        ... [expr {[llength $details] - 10}] more" }
        }
    }

    proc um {value} {
        expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
    }

    proc is_macro {inst} {
        expr {[[$inst getMaster] getType] eq "BLOCK"}
    }

    # Taps, fill, decaps and end caps carry no logic
    proc is_logic {inst} {
        set type [[$inst getMaster] getType]
        expr {$type ne "BLOCK" && ![regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP|COVER)} $type]}
    }

    proc is_port {object} {
        string match *dbBTerm $object
    }

    proc area {box} {
        expr {[um [$box getDX]] * [um [$box getDY]]}
    }

    proc overlaps {a b} {
        expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
              [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
    }

    proc box {rect} {
        list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }

    proc grow {box by} {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
    }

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

    proc is_flop {inst} {
        regexp {^(DFF|SDF)} [[$inst getMaster] getName]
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

    # The input port behind a pin, through buffers, inverters and clock
    # gates. Clock and enable nets are wide, so each net's answer is kept.
    variable port_behind {}

    proc source_port {iterm} {
        variable port_behind
        set net [$iterm getNet]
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
            set inst [$source getInst]
            if {[is_flop $inst]} break
            set input [pass_through_input $inst]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        foreach net $walked { dict set port_behind $net $port }
        return $port
    }

    # Scan inputs and ports that a net reaches through buffers and inverters
    proc scan_loads {net} {
        set found {}
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
                    continue
                }
                if {[pass_through_input $inst] ne $iterm} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        return $found
    }
}

set macros {}
set logic_cells {}
foreach inst [$block getInsts] {
    if {[check::is_macro $inst]} {
        lappend macros $inst
    } elseif {[check::is_logic $inst]} {
        lappend logic_cells $inst
    }
}
puts "check_floorplan: $::env(PLACED_DESIGN)"
puts "check_floorplan: [llength $logic_cells] logic cells, [llength $macros] macros"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Corners of the die, without repeats or points along a straight edge
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
    set point [$polygon get $i]
    set xy [list [$point x] [$point y]]
    if {$xy ne [lindex $points end] && $xy ne [lindex $points 0]} { lappend points $xy }
}
set corners {}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points [expr {($i - 1 + $count) % $count}]] xa ya
    lassign [lindex $points $i] x y
    lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
    if {($xa == $x && $x == $xb) || ($ya == $y && $y == $yb)} continue
    lappend corners [list $x $y]
}
set die [check::box [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set notch_corner {}
foreach corner $corners {
    lassign $corner x y
    if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} { set notch_corner $corner }
}
set l_shaped [expr {[llength $corners] == 6 && [llength $notch_corner] == 2 &&
                    [list $die_x1 $die_y1] ni $corners}]
if {$l_shaped} {
    lassign $notch_corner notch_x notch_y
    set notch [list $notch_x $notch_y $die_x1 $die_y1]
    check::verdict outline 1 [format "L-shaped, %.1f x %.1f um, notch %.1f x %.1f um at the north-east" \
        [check::um [expr {$die_x1 - $die_x0}]] [check::um [expr {$die_y1 - $die_y0}]] \
        [check::um [expr {$die_x1 - $notch_x}]] [check::um [expr {$die_y1 - $notch_y}]]]
} else {
    set notch [list $die_x1 $die_y1 $die_x1 $die_y1]
    set notch_x $die_x1
    set notch_y $die_y1
    check::verdict outline 0 "not an L with a north-east notch: corners $corners"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Placeable area: the rows less what macros and their halos cover
set keepouts [lmap macro $macros { check::grow [check::box [$macro getBBox]] [expr {round($halo * $dbu)}] }]
set placeable 0.0
foreach row [$block getRows] {
    lassign [check::box [$row getBBox]] x0 y0 x1 y1
    set covered {}
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 < $y1 && $y0 < $ky1 && $kx0 < $x1 && $x0 < $kx1} {
            lappend covered [list [expr {max($kx0, $x0)}] [expr {min($kx1, $x1)}]]
        }
    }
    set open [expr {$x1 - $x0}]
    set reach $x0
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span from to
        if {$to <= $reach} continue
        set open [expr {$open - ($to - max($from, $reach))}]
        set reach $to
    }
    set placeable [expr {$placeable + [check::um $open] * [check::um [expr {$y1 - $y0}]]}]
}

# Cells that the flow inserts for timing don't count towards the starting
# utilization, which is that of the scan netlist.
set netlist_area 0.0
set inserted_area 0.0
foreach inst $logic_cells {
    set cell_area [check::area [$inst getBBox]]
    if {[$inst getSourceType] eq "TIMING"} {
        set inserted_area [expr {$inserted_area + $cell_area}]
    } else {
        set netlist_area [expr {$netlist_area + $cell_area}]
    }
}
if {$placeable > 0} {
    set starting [expr {100.0 * $netlist_area / $placeable}]
    set current [expr {100.0 * ($netlist_area + $inserted_area) / $placeable}]
    check::verdict utilization [expr {abs($starting - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f %% starting, %.1f %% with inserted cells (target %.1f %% +- %.0f), placeable %.0f um2" \
            $starting $current $target_utilization $utilization_tolerance $placeable]
} else {
    check::verdict utilization 0 "the design has no rows"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set core [check::box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set misplaced {}
foreach macro $macros {
    set body [check::box [$macro getBBox]]
    lassign $body x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || [check::overlaps $body $notch]} {
        lappend misplaced "[$macro getName] lies outside the core"
    }
    set clearance [check::um [expr {$y0 - $core_y0}]]
    if {$clearance < $south_keepout} {
        lappend misplaced [format "%s is %.1f um from the south core edge" [$macro getName] $clearance]
    }
    foreach other $macros {
        if {$other ne $macro && [check::overlaps $body [check::box [$other getBBox]]]} {
            lappend misplaced "[$macro getName] overlaps [$other getName]"
        }
    }
}
check::verdict macro_keepouts [expr {![llength $misplaced]}] \
    [format "%d macros inside the core, %.1f um or more from the south edge" [llength $macros] $south_keepout] $misplaced

set intruders {}
foreach inst [$block getInsts] {
    if {[check::is_macro $inst] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set x0 [$cell xMin]
    set y0 [$cell yMin]
    set x1 [$cell xMax]
    set y1 [$cell yMax]
    foreach keepout $keepouts macro $macros {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            lappend intruders "[$inst getName] within $halo um of [$macro getName]"
        }
    }
}
check::verdict halos [expr {![llength $intruders]}] \
    [format "no cell within %.0f um of a macro (%d found)" $halo [llength $intruders]] $intruders

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {box} {
    upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1 notch_x notch_x notch_y notch_y
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x0 <= $die_x0} { return west }
    if {$y0 <= $die_y0} { return south }
    if {$x1 >= $die_x1} { return east }
    if {$y1 >= $die_y1} { return north }
    # Notch pins stop up to notch_gap short of their edge
    set gap [expr {$::notch_gap * $::dbu}]
    if {$x0 <= $notch_x && $notch_x <= $x1 + $gap && $y > $notch_y} { return notch_west }
    if {$y0 <= $notch_y && $notch_y <= $y1 + $gap && $x > $notch_x} { return notch_south }
    return inside
}

set wrong_side {}
set wrong_layer {}
set buses {}
set signal_ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]
foreach bterm $signal_ports {
    set name [$bterm getName]
    foreach {pattern edge layers} $pin_plan {
        if {[string match $pattern $name]} break
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend wrong_side "$name is not placed"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set box [check::box $shape]
    set found [pin_edge $box]
    if {$found ne $edge} {
        lappend wrong_side "$name on the $found edge, planned $edge"
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} {
        lappend wrong_layer "$name on $layer, planned [join $layers " or "]"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set along [expr {$found in {west east notch_west} ? ([lindex $box 1] + [lindex $box 3]) / 2 : ([lindex $box 0] + [lindex $box 2]) / 2}]
        dict lappend buses $bus [list $bit $along]
    }
}
set port_count [llength $signal_ports]
check::verdict pin_sides [expr {![llength $wrong_side]}] \
    "[expr {$port_count - [llength $wrong_side]}] of $port_count ports on their planned edges" $wrong_side
check::verdict pin_layers [expr {![llength $wrong_layer]}] \
    "[expr {$port_count - [llength $wrong_layer]}] of $port_count ports on their planned layers" $wrong_layer

# Each bus runs in bit order along its edge, in either direction
set out_of_order {}
dict for {bus bits} $buses {
    set positions [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
    if {$positions ne [lsort -integer -increasing $positions] && $positions ne [lsort -integer -decreasing $positions]} {
        lappend out_of_order "$bus is out of bit order"
    }
}
check::verdict pin_order [expr {![llength $out_of_order]}] \
    "[expr {[dict size $buses] - [llength $out_of_order]}] of [dict size $buses] buses in bit order" $out_of_order

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Facing pairs: the west macro is MY and the east one R0, with all pins
# opening into the channel between them.
proc pins_face {macro} {
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set sum [expr {$sum + [lindex [check::box [$iterm getBBox]] 0]}]
        incr count
    }
    set centre [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2.0}]
    expr {$count && $sum / $count > $centre ? "east" : "west"}
}

set unpaired {}
set pairs 0
set partner {}
foreach macro $macros {
    lassign [check::box [$macro getBBox]] x0 y0 x1 y1
    set nearest NULL
    foreach other $macros {
        lassign [check::box [$other getBBox]] ox0 oy0 ox1 oy1
        if {$other eq $macro || $ox0 < $x1 || $oy0 >= $y1 || $y0 >= $oy1} continue
        if {$nearest eq "NULL" || $ox0 < [[$nearest getBBox] xMin]} { set nearest $other }
    }
    dict set partner $macro $nearest
}
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MY}} {
        lappend unpaired "[$macro getName] is [$macro getOrient], planned R0 or MY"
        continue
    }
    if {[$macro getOrient] ne "MY"} continue
    set east [dict get $partner $macro]
    if {$east eq "NULL" || [$east getOrient] ne "R0"} {
        lappend unpaired "[$macro getName] (MY) has no R0 macro to its east"
        continue
    }
    set gap [check::um [expr {[[$east getBBox] xMin] - [[$macro getBBox] xMax]}]]
    if {$gap < $channel - 0.01} {
        lappend unpaired [format "%s and %s are %.2f um apart" [$macro getName] [$east getName] $gap]
    }
    if {[pins_face $macro] ne "east" || [pins_face $east] ne "west"} {
        lappend unpaired "the pins of [$macro getName] and [$east getName] don't face their channel"
    }
    incr pairs
}
set r0_count [llength [lmap macro $macros { if {[$macro getOrient] eq "R0"} { set macro } else continue }]]
if {2 * $pairs != [llength $macros] || $r0_count != $pairs} {
    lappend unpaired "[llength $macros] macros make $pairs facing pairs"
}
check::verdict macro_orientation [expr {![llength $unpaired]}] \
    "$pairs facing pairs, MY west and R0 east" $unpaired

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops {}
set synchronizer_flops 0
set plain {}
set loose_enable {}
foreach inst $logic_cells {
    if {![check::is_flop $inst]} continue
    if {[string match $synchronizers [$inst getName]]} {
        incr synchronizer_flops
    } elseif {[regexp {^SDF} [[$inst getMaster] getName]]} {
        dict set scan_flops $inst ""
        if {[check::source_port [$inst findITerm SE]] ne "scan_en"} {
            lappend loose_enable "[$inst getName] SE is not driven by scan_en"
        }
    } else {
        lappend plain "[$inst getName] is not a scan flop"
    }
}
check::verdict scan_flops [expr {![llength $plain] && ![llength $loose_enable] && $synchronizer_flops}] \
    "[dict size $scan_flops] scan flops on scan_en, $synchronizer_flops synchronizer flops left plain" \
    [concat $plain $loose_enable [expr {$synchronizer_flops ? {} : [list "no synchronizer flop matches $synchronizers"]}]]

# Walk each chain from scan_in[k] to scan_out[k]
set broken {}
set lengths {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain == $chain_count - 1 ? "cfg_clk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        set loads [check::scan_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $chain branches or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[check::is_port $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends at [$load getName]"
            }
            set ended 1
            break
        }
        set flop [$load getInst]
        if {![dict exists $scan_flops $flop]} {
            lappend broken "chain $chain reaches [$flop getName], which is no scan flop"
            break
        }
        if {[dict exists $on_chain $flop]} {
            lappend broken "chain $chain meets [$flop getName] a second time"
            break
        }
        dict set on_chain $flop $chain
        set source [check::source_port [$flop findITerm CLK]]
        if {$source ne $clock} {
            lappend broken "chain $chain holds [$flop getName], clocked by [expr {$source eq "" ? "no port" : $source}]"
        }
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {!$ended && $net eq "NULL"} {
        lappend broken "chain $chain stops after $length flops"
    }
    lappend lengths $length
}
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$missing} {
    lappend broken "$missing scan flops are on no chain"
}
set clk_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {$spread > 1} {
    lappend broken "chains 0 to [expr {$chain_count - 2}] differ by $spread flops"
}
check::verdict scan_chains [expr {![llength $broken]}] \
    "$chain_count chains of $lengths flops, the last on cfg_clk" $broken

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's own settings, which the Makefile reads from its configuration
lassign [lmap layer $signal_layers { [$tech findLayer $layer] getRoutingLevel }] lowest highest
set settings {}
set levels {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer $::env($name)]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        lappend settings "$name is '$::env($name)', which is no routing layer"
        continue
    }
    lappend levels [$layer getRoutingLevel]
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        lappend settings "$name is $::env($name)"
    }
}
if {[llength $levels] == 2 && [lindex $levels 0] > [lindex $levels 1]} {
    lappend settings "MIN_ROUTING_LAYER lies above MAX_ROUTING_LAYER"
}
check::verdict routing_layers [expr {![llength $settings]}] \
    "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), within [join $signal_layers " to "]" $settings

# Wire length of the signal nets on each layer, on a routed design. Vias
# down to the pins on M1 carry no wire there, so they count for no layer.
if {[info exists ::env(ROUTED_WIRES)] && $::env(ROUTED_WIRES)} {
    set lengths {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set layer ""
        set last {}
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
                set last {}
            } elseif {$step in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [$decoder getPoint]
                if {[llength $last]} {
                    dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) +
                                                    abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            } elseif {$step == $odb::dbWireDecoder_RECT} {
                dict incr lengths $layer 0
            }
        }
    }

    lassign $levels min_level max_level
    set outside {}
    set used {}
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {![dict exists $lengths $name]} continue
        set length [check::um [dict get $lengths $name]]
        lappend used [format "%s %.0f um" $name $length]
        set level [$layer getRoutingLevel]
        if {[llength $levels] != 2 || $level < $min_level || $level > $max_level} {
            lappend outside [format "%.0f um of signal wire on %s" $length $name]
        }
    }
    if {![llength $used]} {
        set used none
        lappend outside "no signal net has a routed wire"
    }
    check::verdict routed_layers [expr {![llength $outside]}] \
        "signal wires: [join $used ", "]" $outside
}

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

set slvt 0
foreach inst $logic_cells {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max(1, [llength $logic_cells])}]
check::verdict slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f %% of logic cells are SLVT (at most %.0f %%)" $share $slvt_limit]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$check::failures} {
    puts "check_floorplan: $check::failures items failed, $check::listed listed misses"
    exit 1
}
if {$check::listed} {
    puts "check_floorplan: no item failed, $check::listed listed misses (signoff/pending)"
    exit 0
}
puts "check_floorplan: all items passed"
exit 0
