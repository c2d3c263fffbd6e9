# ----------------------------------------------------------------------
# dpd_estimator_compact_workload.toml
# Sign-off configuration of the three-chain workload's power
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_compact.limits.toml", "signoff/dpd_estimator.common.toml"]
name    = "dpd_estimator_compact-workload"

# ----------------------------------------------------------------------
# Power of the bench workload
# ----------------------------------------------------------------------

# Chains 1 to 3 over two passes, the figure that releases 1.0 and 1.1
# gave. It is given in the integration notes and judged by no goal.
[power]
workload = "+test=workload"
