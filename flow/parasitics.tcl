# ============================================================================
# parasitics.tcl
# Layer and wire values for estimated parasitics
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value is a mean of all layers (51 ohm/um). The tree
# is routed on M5 (19 ohm/um), so its estimate takes that layer.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops drop analysis of
# a grid that reaches them. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
