# ============================================================================
# scan_swap.tcl
# Swap plain flip-flops for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The reset synchronizers stay plain flops, because they are not scanned and
# test_mode takes the resets around them.
set swapped       {}
set synchronizers 0
set unswappable   {}

foreach flop [$block getInsts] {
    set plain [[$flop getMaster] getName]
    if {![regexp {^DFF} $plain]} continue

    if {[string match *u_*reset_sync* [$flop getName]]} {
        incr synchronizers
        continue
    }

    # DFFHQNxN_ASAP7_75t_V becomes SDFHxN_ASAP7_75t_V, the same drive and Vt
    set scan_master "NULL"
    if {[regexp {^DFFHQN(x\d+_.*)$} $plain -> drive_and_vt]} {
        set scan_master [$db findMaster SDFH$drive_and_vt]
    }
    if {$scan_master eq "NULL"} {
        lappend unswappable "[$flop getName] ($plain)"
        continue
    }

    set name     [$flop getName]
    set module   [$flop getModule]
    set status   [$flop getPlacementStatus]
    set location [$flop getLocation]
    set orient   [$flop getOrient]
    set pins {}
    foreach pin {CLK D QN} {
        set iterm [$flop findITerm $pin]
        dict set pins $pin [list [$iterm getNet] [$iterm getModNet]]
    }

    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
    dict for {pin nets} $pins {
        lassign $nets net mod_net
        set iterm [$scan_flop findITerm $pin]
        if {$mod_net ne "NULL"} {
            $iterm connect $net $mod_net
        } elseif {$net ne "NULL"} {
            $iterm connect $net
        }
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }

    # SI loops back to the flop's own QN until the chains are stitched after
    # placement, so that its load is counted from the start.
    [$scan_flop findITerm SE] connect $scan_en
    set own_qn [lindex [dict get $pins QN] 0]
    if {$own_qn eq "NULL"} {
        set own_qn [odb::dbNet_create $block "$name.qn"]
        [$scan_flop findITerm QN] connect $own_qn
    }
    [$scan_flop findITerm SI] connect $own_qn

    dict incr swapped "$plain -> [$scan_master getName]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total 0
dict for {swap count} $swapped {
    puts [format "scan_swap: %6d  %s" $count $swap]
    incr total $count
}
puts [format "scan_swap: %6d  flops swapped" $total]
puts [format "scan_swap: %6d  synchronizer flops left plain" $synchronizers]

if {[llength $unswappable]} {
    error "scan_swap: [llength $unswappable] flops have no scan twin: [lrange $unswappable 0 9]"
}
