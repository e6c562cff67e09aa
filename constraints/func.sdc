# ============================================================================
# func.sdc
# Sign-off constraints of functional mode
# ============================================================================

# Test controls held off as in functional operation
set_case_analysis 0 [get_ports {test_mode scan_en}]
set constraint_mode func

source [file join [file dirname [file normalize [info script]]] common.sdc]
