# ============================================================================
# archerfish_dir.sdc
# Flow constraints on the functional clocks
# ============================================================================

# scan_en is left free, as in the functional sign-off mode, so that the flow
# also repairs its paths and the hold of the shift paths.
set constraint_mode func

# test_mode is held at 0 as in functional operation. Left free, it would time
# the reset ports through the synchronizer bypass into every reset and ready
# gate at the functional period, a path that exists only in shift, at 10 ns,
# where sign-off's shift mode times it.
set_case_analysis 0 [get_ports test_mode]

# The flow reads a copy of this file from its results folder. The shared part
# is then found beside the flow's settings.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir common.sdc]]} {
    set constraints_dir [file normalize [file join $::env(DESIGN_DIR) .. constraints]]
}
source [file join $constraints_dir common.sdc]
