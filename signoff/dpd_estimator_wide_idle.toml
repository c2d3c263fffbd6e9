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

# ----------------------------------------------------------------------
# Goals of release 1.7
# ----------------------------------------------------------------------

# Standard cells alone, at most release 1.6's 1.982 mW (run r13, by the
# same measure) plus 0.10 mW. Trial w2 drew 1.904 mW on the release
# placement and 1.695 mW on a second one (runs/t10_wide_trials.rst).
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 2.08

# The total net of the allowance of six SRAMs, recorded as an estimate
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 9.0"
