# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 and M5 with about 19 ohm/um, so estimate clock nets on M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power analysis,
# so take the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform gives V9 no resistance for estimates: take sign-off's 6.3 ohm.
set_layer_rc -via V9 -resistance 6.3E-03
