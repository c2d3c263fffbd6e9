# ----------------------------------------------------------------------
# dpd_estimator_wide_idle.toml
# Sign-off configuration of the derivative's idle power
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_wide.limits.toml", "signoff/dpd_estimator_wide.common.toml"]
name    = "dpd_estimator_wide-idle"

# ----------------------------------------------------------------------
# Power when idle
# ----------------------------------------------------------------------

# Configured, every chain enabled, the clock running, no capture and no
# update. The window of release 1.6: from cycle 120, about 100 cycles
# after the last configuration write (cycle 17), to cycle 20,080, 137
# cycles before the run's last edge; 1.110 ns a cycle.
[power]
workload = "+test=idle"
from_ns  = 133.2
to_ns    = 22288.8
