# ===========================================================================
# layer_rc.tcl    wire values, with the supply layers M8 and M9
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# Clock nets route on M4 and above. The platform prices them at 51 ohm/um,
# which is well above M5's 19, and makes the tree's latency look too long.
set_wire_rc -clock -layer M5
