# ----------------------------------------------------------------------
# dpd_estimator_compact_idle.toml
# Sign-off configuration of the idle power
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_compact.limits.toml", "signoff/dpd_estimator.common.toml"]
name    = "dpd_estimator_compact-idle"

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

# The release's own goal, that of the 900 MHz grade (release 1.3), net
# of the 15.0 mW allowance: 9/8 of release 1.2's 3.02 mW less the SRAM
# leakage of 1.29 mW, plus that leakage, plus 5%
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 3.4
