# ============================================================================
# route_post.tcl
# Last faults rerouted, then repair on extracted wires
# ============================================================================

set route_dir [file dirname [file normalize [info script]]]
source [file join $route_dir route_eco.tcl]
source [file join $route_dir route_repair.tcl]

# The routing stage is given neither the cells to leave out nor the
# placement padding, so they are set here as in the earlier stages.
set_dont_use $::env(ROUTE_DONT_USE)
set_placement_padding -global -left $::env(ROUTE_CELL_PAD) -right $::env(ROUTE_CELL_PAD)
source $::env(ROUTE_SETTINGS_TCL)

# Sign-off read setup 9.7 ps short on layout R16, where the flow's estimate
# after the tree had met it by 1.1 ps. Timed on its own extraction with the
# port budgets read again, the routed R16 read -10.1 ps, so the routed
# design is repaired so, with a margin.
repair_routed $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  reroute_faults $::env(REPORTS_DIR)/5_route_drc.rpt
}
