# ============================================================================
# view_model.tcl
# Liberty timing model of the routed block, one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Routed design at one corner
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)

set cell [[ord::get_db_block] getName]
if {$cell ne $::env(VIEW_CELL)} {
    puts "Error: the routed design is $cell, not $::env(VIEW_CELL)"
    exit 1
}

# ----------------------------------------------------------------------------
# Functional constraints without the port drivers
# ----------------------------------------------------------------------------
# set_driving_cell is a no-op while the SDC is read. The model would
# otherwise count the driver's delay into every arc from an input, and the
# chip counts its own driver again.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${cell}_$::env(CORNER) -cell_name $cell $::env(VIEW_LIBERTY)
