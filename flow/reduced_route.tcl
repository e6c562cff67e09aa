# ============================================================================
# reduced_route.tcl
# Detailed route, extracted repair and fill of revision B
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design b_2_grt.odb b_2_grt.sdc
set flow_dir [file dirname [file normalize [info script]]]

source $::env(REDUCED_SETTINGS_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ----------------------------------------------------------------------------
# Detailed route, then the flow's own rerouting of the last faults
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
source [file join $flow_dir route_eco.tcl]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
source [file join $flow_dir route_repair.tcl]
repair_routed $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  reroute_faults $::env(REPORTS_DIR)/5_route_drc.rpt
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
