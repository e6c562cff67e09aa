# ============================================================================
# reduced_route.tcl
# Detailed route, extracted repair and fill of revision B
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design b_2_grt.odb b_2_grt.sdc
source [file join [file dirname [file normalize [info script]]] reroute.tcl]

source $::env(REDUCED_SETTINGS_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# Detailed route, then the flow's own rerouting of the last faults
proc route_in_detail { report } {
  detailed_route -output_drc $report -verbose 1
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# Worst setup and hold slack (ps) and slew faults on extracted wires. The
# timer sees the extraction only once it is read back as SPEF.
proc extracted_timing { title } {
  set spef $::env(RESULTS_DIR)/b_3_route.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew  [sta::max_slew_violation_count]
  set load  [sta::max_capacitance_violation_count]
  puts "== $title"
  report_tns -digits 1
  utl::info FLW 933 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d load faults." \
    $title $setup $hold $slew $load]
  return [list $setup $hold $slew $load]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
route_in_detail $drc_report
lassign [extracted_timing "detailed route"] setup hold slew load

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Up to two rounds while setup or hold is short of its margin or a limit
# is broken. Each round repairs only what misses, because a setup repair
# on the routed design sizes cells all over it, also on paths that meet.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
for { set round 1 } { $round <= 2 } { incr round } {
  if { $setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $load == 0 } {
    break
  }
  set before [net_descriptions]
  global_route -start_incremental
  repair_design_helper
  if { $setup < $setup_margin } {
    repair_timing_helper -setup
  }
  if { $hold < $hold_margin } {
    repair_timing_helper -hold
  }
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  destroy_changed_wires $before
  route_in_detail $drc_report
  lassign [extracted_timing "repair round $round"] setup hold slew load
}

# ----------------------------------------------------------------------------
# Fill and supply connections
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
