# ============================================================================
# route_post.tcl
# Last faults rerouted, then repair on extracted wires
# ============================================================================

set route_dir [file dirname [file normalize [info script]]]
source [file join $route_dir route_eco.tcl]
source [file join $route_dir route_repair.tcl]

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Sign-off's own extraction read setup 9.7 ps short in run R16, where the
# flow's estimate after the tree had met it by 1.1 ps. The routed design is
# therefore timed on its extraction and repaired with a margin.
repair_routed $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  reroute_faults $::env(REPORTS_DIR)/5_route_drc.rpt
}
