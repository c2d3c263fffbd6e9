# ----------------------------------------------------------------------
# dpd_estimator_idle.toml
# Sign-off configuration of the idle power
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator.limits.toml", "signoff/dpd_estimator.common.toml"]
name    = "dpd_estimator-idle"

# ----------------------------------------------------------------------
# Power when idle
# ----------------------------------------------------------------------

# Configured, every chain enabled, the clock running, no capture and no
# update. The window starts 100 cycles after the last configuration
# write and ends 100 cycles before the run does.
[power]
workload = "+test=idle"
from_ns  = 150
to_ns    = 25100

# Release 1.2's own goal, half of the 1.1 layout's 25.957 mW on the same
# run (run record r08), net of the 15.0 mW allowance
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 12.978
