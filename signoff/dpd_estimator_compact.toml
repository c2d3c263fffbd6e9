# ----------------------------------------------------------------------
# dpd_estimator_compact.toml
# Sign-off configuration of the compact 900 MHz derivative
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_compact.limits.toml", "signoff/dpd_estimator.common.toml"]
name    = "dpd_estimator_compact"

# ----------------------------------------------------------------------
# Ports and pin order of release 1.1
# ----------------------------------------------------------------------

# The derivative has an outline of its own, so its pins stand at new
# places, but every port keeps its edge and its order along that edge, so
# that the top's buses keep their order. The start DEF holds the die,
# rows and pins of the routed 1.1 layout, written by scripts/pins_def.py;
# each pin's edge is read against its own layout's die. Pin layers are
# held by the floorplan check, since this check doesn't compare them.
[frozen]
start  = "signoff/dpd_estimator_1.1_pins.def"
keep   = ["ports", "pin_order"]
reason = "the compact derivative keeps the ports, pin edges and pin order of 1.1 to 1.3 in a smaller outline"

# ----------------------------------------------------------------------
# Power at full activity
# ----------------------------------------------------------------------

# All eight chains over two streamed passes, the readouts stalled at
# random. The window runs from cycle 1,040, the last capture beat of the
# first set, where the first pass starts, to cycle 1,837,680, in the
# second pass's readout, 38 cycles or more before its last beat at any
# seed tried; 1.110 ns a cycle.
[power]
workload = "+test=full_pass"
from_ns  = 1154.4
to_ns    = 2039824.8

# ----------------------------------------------------------------------
# Power goal
# ----------------------------------------------------------------------

# The release's own goal, that of the 900 MHz grade (release 1.3), net
# of the 1.5 mW that sign-off adds to each of the ten SRAMs for IR
# analysis: 9/8 of release 1.2's 14.07 mW less the SRAM leakage of
# 1.29 mW, plus that leakage, plus 5% for sizing and threshold voltage.
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 16.5
