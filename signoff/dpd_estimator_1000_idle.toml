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
