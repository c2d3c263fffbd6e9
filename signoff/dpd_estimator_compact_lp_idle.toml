# ----------------------------------------------------------------------
# dpd_estimator_compact_lp_idle.toml
# Sign-off configuration of release 1.6's idle power
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_compact.limits.toml", "signoff/dpd_estimator.common.toml"]
name    = "dpd_estimator_compact-lp-idle"

# ----------------------------------------------------------------------
# Power when idle
# ----------------------------------------------------------------------

# Configured, every chain enabled, the clock running, no capture and no
# update. The window runs from cycle 120, about 100 cycles after the
# last configuration write (cycle 17), to cycle 20,080, 137 cycles before
# the run's last edge; 1.110 ns a cycle.
[power]
workload = "+test=idle"
from_ns  = 133.2
to_ns    = 22288.8

# Net of the 15.0 mW allowance; no more than release 1.5's 3.34 mW
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 3.34
