# ============================================================================
# gate_placed.tcl
# Constraint, macro and supply checks on the placed block
# ============================================================================

set placed_db [expr { [info exists ::env(GATE_ODB)] ? $::env(GATE_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
set faults {}

proc fault { text } {
  upvar #0 faults faults
  lappend faults $text
  puts "GATE FAIL: $text"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed_db
source $::env(LAYER_PARASITICS_FILE)

# Every query of the SDC that finds nothing, unless asked for quietly, is
# recorded on its way through.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::gate_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::gate_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::gate_$query ::$query
}
foreach miss $unmatched {
  fault "constraint matches nothing: $miss"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set endpoints {}
foreach line [split $report "\n"] {
  if { [regexp {^\s+(\S+)\s*$} $line -> endpoint] } {
    lappend endpoints $endpoint
  }
}
if { [llength $endpoints] } {
  fault "[llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 9]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# The core polygon, as a list of boxes: the full-width lower part and the
# upper part west of the notch.
set core_boxes {}
set core_points $::env(CORE_AREA)
set xs {}
set ys {}
foreach {x y} $core_points {
  lappend xs [ord::microns_to_dbu $x]
  lappend ys [ord::microns_to_dbu $y]
}
set left   [tcl::mathfunc::min {*}$xs]
set right  [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top    [tcl::mathfunc::max {*}$ys]
foreach x $xs y $ys {
  if { $x != $left && $x != $right && $y != $bottom && $y != $top } {
    set core_boxes [list [list $left $bottom $right $y] [list $left $y $x $top]]
  }
}

proc inside_core { box boxes } {
  lassign $box x0 y0 x1 y1
  # A box inside an L-shaped core lies in the lower part, or in the
  # column west of the notch over its full height.
  foreach core $boxes {
    lassign $core cx0 cy0 cx1 cy1
    if { $x0 >= $cx0 && $x1 <= $cx1 && $y0 >= $cy0 && $y1 <= $cy1 } {
      return 1
    }
  }
  lassign [lindex $boxes 0] lx0 ly0 lx1 ly1
  lassign [lindex $boxes 1] ux0 uy0 ux1 uy1
  return [expr { $x0 >= $lx0 && $x1 <= $ux1 && $y0 >= $ly0 && $y1 <= $uy1 }]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 14 } {
  fault "[llength $macros] macros placed, 14 expected"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set status [$inst getPlacementStatus]
  if { $status ni {FIRM LOCKED COVER} } {
    fault "macro $name is $status, not fixed"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    fault "macro $name has orientation [$inst getOrient]"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fault "macro $name is off the manufacturing grid"
  }
  if { ![inside_core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core_boxes] } {
    fault "macro $name lies outside the core"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set other [[lindex $macros $j] getBBox]
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
         [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Cells against macros, rows and each other
if { [catch { check_placement -verbose } why] } {
  fault "check_placement: $why"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if { $open_supplies > 10 } {
  fault "[expr { $open_supplies - 10 }] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } why] } {
    fault "supply net $net fails its connectivity check: $why"
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] } {
    incr cells
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
  }
}
puts [format "GATE SLVT %.1f%% of %d cells" [expr { 100.0 * $slvt / max($cells, 1) }] $cells]

estimate_parasitics -placement
puts [format "GATE utilization %.1f%% (cells %.0f um2, rows %.0f um2)" \
  [expr { 100.0 * $cell_area / $row_area }] [expr { $cell_area / pow([$block getDbUnitsPerMicron], 2) }] \
  [expr { $row_area / pow([$block getDbUnitsPerMicron], 2) }]]
foreach corner {slow fast} {
  puts [format "GATE %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

report_checks -corner slow -path_delay max -group_path_count 5 -format end

if { [llength $faults] } {
  puts "GATE: [llength $faults] faults"
  exit 1
}
puts "GATE: passed"
