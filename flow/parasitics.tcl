# ----------------------------------------------------------------------
# parasitics.tcl
# Wire resistance and capacitance for estimates
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, whose resistance is well under the
# platform's average clock wire.
set_wire_rc -clock -layer M5

# The platform gives the supply layers no resistance, which stops the drop
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
