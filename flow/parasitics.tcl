# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above M5's 19, where the tree is routed.
set_wire_rc -clock -layer M5
