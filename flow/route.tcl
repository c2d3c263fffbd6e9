# ----------------------------------------------------------------------
# route.tcl
# Routing layers and capacity before global routing
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
