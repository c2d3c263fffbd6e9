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
# Goals of release 1.9
# ----------------------------------------------------------------------

# Standard cells alone. Release 1.8 drew 2.335 mW, 1.136 mW of it in the
# engine's clock pins and the trunk buffers that feed the engine alone,
# which the engine gate stops, and 0.693 mW in trunk buffers that feed
# both sides (runs/t12_1000_clock_split.rst). The gate alone on 1.8's
# tree would leave about 1.23 mW; a planned trunk that parts the two
# sides at the top leaves an estimated 0.81 mW. The goal of 1.20 mW
# holds the trunk to that plan with 0.39 mW for the tree's spread over
# placements, and must be met on both trial placements.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 1.20

# The total net of the allowance of six SRAMs, recorded as an estimate
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 9.0"
