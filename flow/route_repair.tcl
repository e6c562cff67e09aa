# ============================================================================
# route_repair.tcl
# Setup, hold and slew repair on extracted wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] reroute.tcl]

# Worst setup and hold slack (ps) and slew and load faults on extracted
# wires. The timer takes the extraction only once it is read back as SPEF.
proc extracted_timing { title } {
  set spef $::env(RESULTS_DIR)/route_repair.spef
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

# Up to two rounds while setup or hold is short of its margin (ps) or a
# limit is broken. Each round repairs only what misses, because a setup
# repair on the routed design sizes cells all over it, also on paths that
# meet. route_command routes the changed nets again.
proc repair_routed { setup_margin hold_margin route_command } {
  set_propagated_clock [all_clocks]
  lassign [extracted_timing "detailed route"] setup hold slew load
  set kept_setup $::env(SETUP_SLACK_MARGIN)
  set kept_hold  $::env(HOLD_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  set ::env(HOLD_SLACK_MARGIN)  $hold_margin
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
    uplevel #0 $route_command
    lassign [extracted_timing "repair round $round"] setup hold slew load
  }
  set ::env(SETUP_SLACK_MARGIN) $kept_setup
  set ::env(HOLD_SLACK_MARGIN)  $kept_hold
}
