# ----------------------------------------------------------------------
# dpd_estimator_900.toml
# Sign-off configuration of the DPD estimator, 900 MHz grade
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_900.limits.toml", "signoff/dpd_estimator.common.toml"]
name    = "dpd_estimator_900"

# ----------------------------------------------------------------------
# Pins and outline of release 1.1
# ----------------------------------------------------------------------

# The grade drops in where 1.1 and 1.2 stand. The start DEF holds the
# die, rows and pins of the routed 1.1 layout, written by
# scripts/pins_def.py, which 1.2 kept pin for pin.
[frozen]
start  = "signoff/dpd_estimator_1.1_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade replaces 1.2 pin for pin: the top keeps its placement, routing and pin access"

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

# The grade's own goal, net of the 1.5 mW that sign-off adds to each of
# the ten SRAMs for IR analysis: 9/8 of release 1.2's 14.07 mW less the
# SRAM leakage of 1.29 mW, plus that leakage, plus 5% for sizing and
# threshold voltage.
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 16.5
