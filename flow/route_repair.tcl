# ============================================================================
# route_repair.tcl
# Setup, hold and slew repair on extracted wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] reroute.tcl]

# Worst setup and hold slack (ps) and slew and load faults on extracted
# wires. The timer takes the extraction only once it is read back as SPEF.
# The port budgets count from the clock pin at the mean arrival, so the SDC
# is read again on the extracted tree, as sign-off reads it. Old port delays
# are dropped first, because a delay with a reference pin does not replace
# one without.
proc extracted_timing { title } {
  set spef $::env(RESULTS_DIR)/route_repair.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  foreach clock [all_clocks] {
    unset_input_delay  -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  read_sdc $::env(BLOCK_SDC_FILE)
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
# limit is broken. Pins keep their order and logic its form, as in the
# earlier repairs, so that the netlist stays provably equal. Each round
# repairs only what misses, because a setup repair on the routed design
# sizes cells all over it, also on paths that meet. route_command routes
# the changed nets again.
proc repair_routed { setup_margin hold_margin route_command } {
  set_propagated_clock [all_clocks]
  lassign [extracted_timing "detailed route"] setup hold slew load
  set kept [array get ::env *_SLACK_MARGIN]
  lappend kept {*}[array get ::env SKIP_PIN_SWAP]
  set ::env(SKIP_PIN_SWAP) 1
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
  if { $setup < $::env(ROUTE_FAST_REGISTER_SLACK) } {
    faster_registers $::env(ROUTE_FAST_REGISTER_SLACK) [expr { min($::env(ROUTE_FAST_REGISTER_HOLD), $hold) }]
    extracted_timing "faster registers"
  }
  unset ::env(SETUP_SLACK_MARGIN) ::env(HOLD_SLACK_MARGIN) ::env(SKIP_PIN_SWAP)
  array set ::env $kept
}

# Registers whose setup slack stays under the given figure (ps) take the
# SLVT flavour of their own cell. Repair leaves scan flops alone, since they
# are barred from its choice of cells. The flavours share footprint and
# pins, so no wire changes.
# A faster register also launches earlier, so a short path to the next
# register can lose its hold. A swap that brings hold at any pin of the
# register under the floor (ps) is taken back.
proc faster_registers { slack hold_floor } {
  set db [ord::get_db]
  set swapped 0
  set kept_back 0
  foreach path [find_timing_paths -path_delay max -slack_max $slack -group_path_count 200] {
    set register [[$path pin] instance]
    set inst [sta::sta_to_db_inst $register]
    set old_master [$inst getMaster]
    if { ![regexp {^(SDF\w+_ASAP7_75t)_(L|R)$} [$old_master getName] -> base] } {
      continue
    }
    set master [$db findMaster ${base}_SL]
    if { $master eq "NULL" } {
      continue
    }
    $inst swapMaster $master
    set hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register] { get_property $pin slack_min }]]
    if { $hold < $hold_floor } {
      $inst swapMaster $old_master
      incr kept_back
      continue
    }
    incr swapped
  }
  utl::info FLW 934 "$swapped registers under $slack ps of setup slack took the SLVT flavour."
  utl::info FLW 935 "$kept_back more would have taken hold under $hold_floor ps and were kept."
}
