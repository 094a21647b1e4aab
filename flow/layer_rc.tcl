# ----------------------------------------------------------------------
# layer_rc.tcl
# Platform wire parasitics with the mesh layers added
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock feeds, quadrant and tap nets are routed on M6 and M7
# (MIN_CLK_ROUTING_LAYER), so the tree builder and timing repair estimate
# clock wires with M6's resistance instead of the platform's default.
# The short leaf nets run lower and come out slightly optimistic.
set_wire_rc -clock -layer M6
