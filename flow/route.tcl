# ----------------------------------------------------------------------
# route.tcl
# Routing layers and capacity before global routing
# ----------------------------------------------------------------------

# Signals and clocks stay off M7. Every M7 track of the block lies next to
# one of the tracks that the top keeps for its chain-to-chain buses, so a
# block wire there couples at minimum pitch to a switching top-level wire:
# with those tracks filled and worst-case coupling, setup at the slow
# corner missed by 124 ps on lane and quadratic-form paths. M7 carried 4%
# of the routing demand.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# M6 is the only horizontal layer over the regressor macro, where the
# basis generator's 256-bit write bus crosses to the pins on its east edge
# between the via stacks of the macro's supply pins. The stacks already
# block their tracks in the router's grid, so M6 keeps only a small margin.
set_global_routing_layer_adjustment M6 0.05
