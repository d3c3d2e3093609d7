# -----------------------------------------------------------------------------
# rce_rc.tcl : wire parasitics for estimates and grid analysis
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the mesh layers no resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Clock wires are estimated as M5, on which the tree's upper levels run. The
# platform's clock value is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
