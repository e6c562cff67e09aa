# ============================================================================
# shift.sdc
# Sign-off constraints of scan shift mode
# ============================================================================

# Test controls held on as during shift
set_case_analysis 1 [get_ports {test_mode scan_en}]
set constraint_mode shift

source [file join [file dirname [file normalize [info script]]] common.sdc]
