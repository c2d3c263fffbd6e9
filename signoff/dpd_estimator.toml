# ----------------------------------------------------------------------
# dpd_estimator.toml
# Sign-off configuration of the DPD estimator
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator.limits.toml", "signoff/dpd_estimator.common.toml"]

# ----------------------------------------------------------------------
# Pins and outline of release 1.1
# ----------------------------------------------------------------------

# Release 1.2 is a new layout that integration must be able to drop in
# where 1.1 stands. The start DEF holds the die, rows and pins of the
# routed 1.1 layout, written by scripts/pins_def.py.
[frozen]
start  = "signoff/dpd_estimator_1.1_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces 1.1 pin for pin: the top keeps its placement, routing and pin access"

# ----------------------------------------------------------------------
# Power at full activity
# ----------------------------------------------------------------------

# All eight chains over two streamed passes, the readouts stalled at
# random. The window runs from the last capture beat of the first set,
# where the first pass starts, into the second pass's readout, 38 cycles
# or more before its last beat at any seed tried.
[power]
workload = "+test=full_pass"
from_ns  = 1300
to_ns    = 2297100

# ----------------------------------------------------------------------
# Power goals
# ----------------------------------------------------------------------

# Release 1.2's own goals, from the 1.1 layout on the same run (run
# record r08): net power 34.703 mW and standard cells 11.851 mW. Net
# power leaves out the 1.5 mW that sign-off adds to each of the ten SRAMs
# for IR analysis.
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 23.135

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 10.666
