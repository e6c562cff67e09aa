# ============================================================================
# reduced_grt.tcl
# Global route, memory band check and repair of revision B
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design b_1_outline.odb b_1_outline.sdc
source [file join [file dirname [file normalize [info script]]] reroute.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Logic stays as frozen: repair may size, buffer and clone, not rebuild
source $::env(REDUCED_SETTINGS_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc report_slack { title } {
  puts "== $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set congestion_report $::env(REPORTS_DIR)/b_congestion.rpt
global_route -congestion_report_file $congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

# ----------------------------------------------------------------------------
# Memory band under the directory row
# ----------------------------------------------------------------------------
# The macros nearest the memory port are those with the lowest south edge.
# The band runs from the core's south edge up to them, across their row.
set lowest {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lowest [list [[$inst getBBox] yMin] $inst]
  }
}
set row_south [lindex [lsort -integer -index 0 $lowest] 0 0]
set band_west  [[$block getCoreArea] xMax]
set band_east  0
foreach item $lowest {
  lassign $item y inst
  if { $y == $row_south } {
    set band_west [expr { min($band_west, [[$inst getBBox] xMin]) }]
    set band_east [expr { max($band_east, [[$inst getBBox] xMax]) }]
  }
}
set band_south [[$block getCoreArea] yMin]

# Overflow markers of the congestion report whose centre lies in the band
proc band_overflow { report west south east north } {
  set markers 0
  set overflow 0
  if { ![file exists $report] } {
    return [list 0 0]
  }
  set channel [open $report r]
  set excess 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {congestion:(\d+)} $line -> excess] } {
      continue
    }
    if { ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2] } {
      continue
    }
    set x [expr { ($x1 + $x2) / 2.0 }]
    set y [expr { ($y1 + $y2) / 2.0 }]
    if { $x >= $west && $x <= $east && $y >= $south && $y <= $north } {
      incr markers
      incr overflow $excess
    }
  }
  close $channel
  return [list $markers $overflow]
}

set band [list [expr { $band_west / double($dbu) }] [expr { $band_south / double($dbu) }] \
  [expr { $band_east / double($dbu) }] [expr { $row_south / double($dbu) }]]
lassign [band_overflow $congestion_report {*}$band] markers overflow
utl::info FLW 931 [format "Memory band x %.2f-%.2f y %.2f-%.2f: %d congested gcell edges, overflow %d." \
  [lindex $band 0] [lindex $band 2] [lindex $band 1] [lindex $band 3] $markers $overflow]

# ----------------------------------------------------------------------------
# Port budgets on the changed tree
# ----------------------------------------------------------------------------
# The SDC counts port budgets from the mean clock arrival at the registers,
# so it is read again once the moved tree has wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -global_routing
report_slack "global route, before repair"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
set before [net_descriptions]
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b_congestion_repair.rpt
check_placement -verbose
destroy_changed_wires $before

lassign [band_overflow $::env(REPORTS_DIR)/b_congestion_repair.rpt {*}$band] markers overflow
utl::info FLW 932 "Memory band after repair: $markers congested gcell edges, overflow $overflow."

estimate_parasitics -global_routing
report_slack "global route, after repair"

orfs_write_db $::env(RESULTS_DIR)/b_2_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/b_2_grt.sdc
