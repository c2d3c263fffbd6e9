# ----------------------------------------------------------------------
# layout_hooks.tcl
# Router commands behind the layout scripts' hooks
# ----------------------------------------------------------------------

# The layout scripts keep to OpenROAD's commands and reach the router's
# own ones through these procedures, which flow/eco2.tcl sources.

# Layer range of a few nets, which the global and detailed router keep
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Detailed route of the nets that have no wire, without timing, so that
# the route of a metal-only change repeats exactly
proc hook_route_open_nets {bottom top} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing
}

# Opens, dead ends, rings and joints found by metal alone, as a count
proc hook_wiring_faults {} {
  check_wiring
}
