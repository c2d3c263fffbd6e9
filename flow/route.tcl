# ----------------------------------------------------------------------
# route.tcl
# Routing layers and capacity before global routing
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# M6 is the only horizontal layer over the regressor macro, where the
# basis generator's 256-bit write bus crosses to the pins on its east edge
# between the via stacks of the macro's supply pins. The stacks already
# block their tracks in the router's grid, so M6 keeps only a small margin.
set_global_routing_layer_adjustment M6 0.05
