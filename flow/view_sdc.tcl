# ============================================================================
# view_sdc.tcl
# Constraints of one mode, resolved on the routed block
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which the
# SDC finds on the routed tree. The written file names the reference
# registers and needs none of the project's files.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEW_SDC)
