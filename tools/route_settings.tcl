# ============================================================================
# route_settings.tcl
# Repair settings of the routed design
# ============================================================================

# On layout R16 the repair of the routed design stopped 0.5 ps short, each
# further step costing more area than its gain was priced at. Area is cheap
# there (60% of the cell area is free), so speed is priced higher.
set_opt_config -area_per_period 20
