# ----------------------------------------------------------------------
# dpd_estimator_wide.toml
# Sign-off configuration of the wide-bank derivative
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_wide.limits.toml", "signoff/dpd_estimator_wide.common.toml"]
name    = "dpd_estimator_wide"

# ----------------------------------------------------------------------
# Ports, pins and outline of releases 1.4 to 1.6
# ----------------------------------------------------------------------

# The derivative takes the place of 1.6 at the top, so ports, pin
# places, pin order and outline are those of the routed 1.5 layout, which
# 1.6 keeps too. The start DEF is 1.5's pins DEF without the 256 x 128
# banks, which the derivative's libraries don't hold. Pin layers are held
# by the floorplan check.
[frozen]
start  = "signoff/dpd_estimator_1.5_pins_wide.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative keeps the outline and the pins of releases 1.4 to 1.6, so that the top takes it in their place"

# ----------------------------------------------------------------------
# Extra cases
# ----------------------------------------------------------------------

# The locked bench takes twelve runs, all locked, so the derivative's
# REVISION case and the half-word case count for coverage and mutants as
# benches of their own. Sign-off doesn't count them at a release; the
# project's checks run them there.
[[extra_bench]]
top      = "tb_dpd_estimator"
files    = ["tb/tb_dpd_estimator.sv"]
plusargs = ["+test=revision_wide", "+test=held_half"]

# ----------------------------------------------------------------------
# Power at full activity
# ----------------------------------------------------------------------

# The window of releases 1.4 to 1.6: from cycle 1,040, the last capture
# beat of the first set, to cycle 1,837,680, in the second pass's
# readout; 1.110 ns a cycle.
[power]
workload = "+test=full_pass"
from_ns  = 1154.4
to_ns    = 2039824.8

# ----------------------------------------------------------------------
# Goals of release 1.7
# ----------------------------------------------------------------------

# Standard cells alone, without the SRAMs and the 1.5 mW a macro that
# sign-off adds to them for IR analysis. Release 1.6 drew 12.25 mW (run
# r13); trial w2 of the derivative drew 11.90 mW, and the goal keeps the
# 0.3 mW that full activity moved between the trials of release 1.6
# (runs/t10_wide_trials.rst).
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.2

# The total net of the allowance of six SRAMs, recorded beside 1.6's
# figure as an estimate: the SRAM views charge every macro the same
# leakage and clock-edge energy whatever its size.
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 9.0"

# Standard cells without fill, decap and taps; release 1.6 placed
# 8,240.4 um2 and trial w2 8,340.5 um2.
[[goal]]
figure = "cell_area_um2"
max    = 8400
