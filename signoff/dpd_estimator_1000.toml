# ----------------------------------------------------------------------
# dpd_estimator_1000.toml
# Sign-off configuration of the 1 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_1000.limits.toml", "signoff/dpd_estimator_1000.common.toml"]
name    = "dpd_estimator_1000"

# ----------------------------------------------------------------------
# Ports, pins and outline of releases 1.4 to 1.7
# ----------------------------------------------------------------------

# The grade takes the place of 1.7 at the top, so ports, pin places, pin
# order and outline are those of the routed 1.5 layout, as for 1.6 and
# 1.7. The start DEF is 1.5's pins DEF without the 256 x 128 banks, which
# the grade's libraries don't hold. Pin layers are held by the floorplan
# check.
[frozen]
start  = "signoff/dpd_estimator_1.5_pins_wide.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps the outline and the pins of releases 1.4 to 1.7, so that the top takes it in their place"

# ----------------------------------------------------------------------
# Extra cases
# ----------------------------------------------------------------------

# The locked bench takes twelve runs, all locked, so the grade's REVISION
# case and the half-word case count for coverage and mutants as benches
# of their own. Sign-off doesn't count them at a release; the project's
# checks run them there.
[[extra_bench]]
top      = "tb_dpd_estimator"
files    = ["tb/tb_dpd_estimator.sv"]
plusargs = ["+test=revision_1000", "+test=held_half"]

# ----------------------------------------------------------------------
# Power at full activity
# ----------------------------------------------------------------------

# The window of releases 1.4 to 1.7: from cycle 1,040, the last capture
# beat of the first set, to cycle 1,837,680, in the second pass's
# readout; 1.000 ns a cycle.
[power]
workload = "+test=full_pass"
from_ns  = 1040.0
to_ns    = 1837680.0

# ----------------------------------------------------------------------
# Goals of release 1.9
# ----------------------------------------------------------------------

# Standard cells alone, without the SRAMs and the 1.5 mW a macro that
# sign-off adds to them for IR analysis. Release 1.8 drew 13.73 mW. The
# engine runs in all but 0.09% of the window, so its gate saves nothing
# here and costs about 0.03 mW (runs/t12_1000_clock_split.rst); the goal
# stays at the plan's ceiling of 14.0 mW.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 14.0

# The total net of the allowance of six SRAMs, recorded beside 1.7's
# figure as an estimate
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 9.0"

# Standard cells without fill, decap and taps; release 1.8 placed
# 8,495.5 um2, and release 1.7 8,340.5 um2.
[[goal]]
figure = "cell_area_um2"
max    = 8600
