# ----------------------------------------------------------------------
# dpd_estimator_compact_eco2_idle.toml
# Sign-off configuration of release 1.5 idle power
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_compact.limits.toml", "signoff/dpd_estimator_eco2.common.toml"]
name    = "dpd_estimator_compact-eco2-idle"

# ----------------------------------------------------------------------
# Power when idle
# ----------------------------------------------------------------------

# The window of release 1.4: from cycle 120, about 100 cycles after the
# last configuration write, to cycle 20,080, 137 cycles before the run's
# last edge; 1.110 ns a cycle.
[power]
workload = "+test=idle +cases=build/eco2/src/tests/cases"
from_ns  = 133.2
to_ns    = 22288.8

# The goal of the 900 MHz grade, net of the 15.0 mW allowance
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 3.4
