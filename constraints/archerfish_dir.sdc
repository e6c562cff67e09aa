# ============================================================================
# archerfish_dir.sdc
# Flow constraints on the functional clocks
# ============================================================================

# test_mode and scan_en are left free here, so that the flow also repairs hold
# on the shift paths. The sign-off modes hold them by case analysis.
set constraint_mode func

# The flow reads a copy of this file from its results folder. The shared part
# is then found beside the flow's settings.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir common.sdc]]} {
    set constraints_dir [file normalize [file join $::env(DESIGN_DIR) .. constraints]]
}
source [file join $constraints_dir common.sdc]
