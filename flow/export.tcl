# ============================================================================
# export.tcl
# DEF and netlists of the placed design
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_place.v

# The RTL has no scan chains, so the comparison with it takes a copy
# without the scan outputs. The chains' flops stay and read scan_in.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_place_functional.v
