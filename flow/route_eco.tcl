# ============================================================================
# route_eco.tcl
# Reroute the nets of the last routing faults
# ============================================================================

# Detailed routing can stop with a few faults where it no longer gains. The
# nets named in its last report lose their wires and are routed again, up to
# three times, before the stage writes its database.
proc faulty_nets {report} {
    set names {}
    if {![file exists $report]} { return $names }
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend names $name
            }
        }
    }
    close $channel
    return [lsort -unique $names]
}

proc reroute_faults { report } {
    for {set round 1} {$round <= 3} {incr round} {
        set names [faulty_nets $report]
        puts "route_eco: round $round, [llength $names] nets in faults"
        if {![llength $names]} break
        set block [ord::get_db_block]
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        detailed_route -output_drc $report -verbose 1
    }
}

reroute_faults $::env(REPORTS_DIR)/5_route_drc.rpt
