# ============================================================================
# shared_session_model.tcl
# Fast model written with both corners loaded, for the fault test
# ============================================================================

# This is the known bad way to write the fast model, kept so that the view
# check is seen to catch it.
define_corners SS FF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBERTY_SS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(LIBERTY_FF) {
    read_liberty -corner FF $lib
}
read_def $::env(ROUTED_DEF)
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)

rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set cell [[ord::get_db_block] getName]
write_timing_model -corner FF -library_name ${cell}_FF -cell_name $cell $::env(VIEW_LIBERTY)
