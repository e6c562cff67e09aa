# ============================================================================
# reduced_settings.tcl
# Repair settings of the revision B stages
# ============================================================================

# Logic stays as frozen: repair may size, buffer and clone, not rebuild.
set_opt_config -keep_logic 1 -keep_port_buffers 1
