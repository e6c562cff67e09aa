# ============================================================================
# abstract_trial.tcl
# Chip-level routing trial to the pins of the LEF abstract
# ============================================================================

foreach name {TECH_LEF SC_LEF VIEW_LEF VIEW_CELL TRACKS_TCL TRIAL_STRIDE TRIAL_ORIGIN_Y} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  setup  $name is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# A top with the block and one port for each chosen pin
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(VIEW_LEF)

set db     [ord::get_db]
set master [$db findMaster $::env(VIEW_CELL)]
set chip   [odb::dbChip_create $db [$db getTech]]
set block  [odb::dbBlock_create $chip abstract_trial]
set inst   [odb::dbInst_create $block $master u_block]

# Every pin at a stride, so that each edge and layer takes part
set chosen 0
set index 0
foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[incr index] % $::env(TRIAL_STRIDE)} continue
    set net [odb::dbNet_create $block net_$index]
    [$inst findITerm [$mterm getName]] connect $net
    set port [odb::dbBTerm_create $net port_$index]
    $port setIoType [expr {[$mterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
    incr chosen
}
ord::design_created

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The block sits 25.92 um from the die's corner, a multiple of 8.64 um,
# which is the least common multiple of all track pitches and the row
# height, so that its pins lie on the chip's tracks.
#
# An abstract whose origin lies above the layout's (revision B, by the
# strip) sits that much higher, so that its pins keep the track phase on
# which they were routed.
set width  [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set offset 25.92
set shift  $::env(TRIAL_ORIGIN_Y)
set die_height [expr {$height + 2 * $offset + $shift}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $offset}] $die_height] \
    -core_area [list 5 5 [expr {$width + 2 * $offset - 5}] [expr {$die_height - 5}]] \
    -site asap7sc7p5t
source $::env(TRACKS_TCL)
$inst setLocation [expr {round($offset * 1000)}] [expr {round(($offset + $shift) * 1000)}]
$inst setPlacementStatus FIRM

set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -allow_congestion

# With TRIAL_PIN set, a stub of minimum width runs from that pin's middle
# along the pin to 1 um past its nearer end of the block, and the router's
# own rule check reports what the stub meets. The access point search
# itself prints only DRT-0073, and its markers need an interactive window.
if {[info exists ::env(TRIAL_PIN)] && $::env(TRIAL_PIN) ne ""} {
    set iterm [$inst findITerm $::env(TRIAL_PIN)]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block probe]
        $iterm connect $net
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set outline [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 1000
    if {[$box dx] > [$box dy]} {
        set end [expr {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax] ? \
                       [$box xMin] - $reach : [$box xMax] + $reach}]
        set stub [list $x $y $end $y]
    } else {
        set end [expr {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] ? \
                       [$box yMin] - $reach : [$box yMax] + $reach}]
        set stub [list $x $y $x $end]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint [lindex $stub 0] [lindex $stub 1]
    $encoder addPoint [lindex $stub 2] [lindex $stub 3]
    $encoder end
    drt::check_drc -output_file probe_drc.rpt
    set report [open probe_drc.rpt]
    set faults [read $report]
    close $report
    puts [format "INFO  probe  %s on %s from (%s) to (%s) nm: %d rule faults" $::env(TRIAL_PIN) [$layer getName] \
              [lrange $stub 0 1] [lrange $stub 2 3] [llength [regexp -all -inline {violation type} $faults]]]
    puts $faults
    exit 0
}

if {[catch {detailed_route -droute_end_iter 10 -output_drc trial_drc.rpt} message]} {
    puts "FAIL  abstract_trial  $chosen pins: $message"
    exit 1
}

# Routed trial kept for inspection, in the units of the technology
$block setDefUnits [[$db getTech] getDbUnitsPerMicron]
write_def trial_routed.def

set open 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} { incr open }
}
set faults [expr {[file exists trial_drc.rpt] ? [llength [regexp -all -inline {violation type} [read [open trial_drc.rpt]]]] : 0}]
set passed [expr {!$open && !$faults}]
puts [format "%s  abstract_trial  %d pins, %d unrouted, %d router faults" \
          [expr {$passed ? "PASS" : "FAIL"}] $chosen $open $faults]
exit [expr {$passed ? 0 : 1}]
