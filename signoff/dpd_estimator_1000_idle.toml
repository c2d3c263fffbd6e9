# ----------------------------------------------------------------------
# dpd_estimator_1000_idle.toml
# Sign-off configuration of the grade's idle power
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_1000.limits.toml", "signoff/dpd_estimator_1000.common.toml"]
name    = "dpd_estimator_1000-idle"

# ----------------------------------------------------------------------
# Power when idle
# ----------------------------------------------------------------------

# Configured, every chain enabled, the clock running, no capture and no
# update. The window of releases 1.6 and 1.7: from cycle 120, about 100
# cycles after the last configuration write (cycle 17), to cycle 20,080,
# 137 cycles before the run's last edge; 1.000 ns a cycle.
[power]
workload = "+test=idle"
from_ns  = 120.0
to_ns    = 20080.0

# ----------------------------------------------------------------------
# Goals of release 1.8
# ----------------------------------------------------------------------

# Standard cells alone. The first layout of the grade drew 2.335 mW,
# 0.065 mW under the plan's ceiling of 2.40 mW, which is the goal; the
# tree's trunk and leaves draw 1.44 mW of it (runs/t11_1000_trials.rst).
# Release 1.7 drew 1.904 mW at 900 MHz.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 2.40

# The total net of the allowance of six SRAMs, recorded as an estimate
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 9.0"
