# ----------------------------------------------------------------------
# dpd_estimator_compact_lp.toml
# Sign-off configuration of release 1.6, the compact layout with less
# power and cell area
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_compact.limits.toml", "signoff/dpd_estimator.common.toml"]
name    = "dpd_estimator_compact-lp"

# ----------------------------------------------------------------------
# Ports, pins and outline of release 1.5
# ----------------------------------------------------------------------

# Release 1.6 is a drop-in for 1.4 and 1.5 at the top: ports, pin
# places, pin order and outline are those of the routed 1.5 layout,
# written into the start DEF by scripts/pins_def.py. Pin layers are held
# by the floorplan check.
[frozen]
start  = "signoff/dpd_estimator_1.5_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 keeps the outline and the pins of releases 1.4 and 1.5, so that the top takes it in their place"

# ----------------------------------------------------------------------
# The REVISION case
# ----------------------------------------------------------------------

# The locked bench takes twelve runs, all locked, so the REVISION case
# counts for coverage and mutants as a bench of its own. Sign-off doesn't
# count it at a release; the project's revision checks run it there.
[[extra_bench]]
top      = "tb_dpd_estimator"
files    = ["tb/tb_dpd_estimator.sv"]
plusargs = ["+test=revision"]

# ----------------------------------------------------------------------
# Power at full activity
# ----------------------------------------------------------------------

# The window of releases 1.4 and 1.5: from cycle 1,040, the last capture
# beat of the first set, to cycle 1,837,680, in the second pass's
# readout; 1.110 ns a cycle.
[power]
workload = "+test=full_pass"
from_ns  = 1154.4
to_ns    = 2039824.8

# ----------------------------------------------------------------------
# Goals of release 1.6
# ----------------------------------------------------------------------

# Net of the 1.5 mW that sign-off adds to each of the ten SRAMs for IR
# analysis. Release 1.5 drew 16.48 mW; the goal is set from the split of
# its layout by cause (runs/t08_lp_split.rst).
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 16.2

# Standard cells without fill, decap and taps; release 1.5 placed
# 8,712.6 um2.
[[goal]]
figure = "cell_area_um2"
max    = 8600
