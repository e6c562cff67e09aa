# ============================================================================
# layout_settings.tcl
# Repair settings kept in the layout database
# ============================================================================

# Sign-off fails an input that meets logic with no buffer between, and the
# repair of run R15 replaced the buffer of link_out_ready[0] by inverters.
# The database keeps this setting, so it holds in every later stage and in
# revision B.
set_opt_config -keep_port_buffers 1
