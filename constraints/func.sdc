# ============================================================================
# func.sdc
# Sign-off constraints of functional mode
# ============================================================================

# test_mode is tied low in functional operation. Left free, it would time
# the reset ports through the synchronizer bypass at the functional period,
# a path that exists only in shift, where the shift mode times it.
set_case_analysis 0 [get_ports test_mode]

# scan_en is left free, so that it is timed as a data input on clk with the
# test controls' budget at the functional period. It reaches the scan enable
# of every scan flop and clock gate, and no other logic.
set constraint_mode func

source [file join [file dirname [file normalize [info script]]] common.sdc]
