# ----------------------------------------------------------------------
# dpd_estimator_1000_workload.toml
# Sign-off configuration of the grade's three-chain workload power
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_1000.limits.toml", "signoff/dpd_estimator_1000.common.toml"]
name    = "dpd_estimator_1000-workload"

# ----------------------------------------------------------------------
# Power of the bench workload
# ----------------------------------------------------------------------

# Chains 1 to 3 over two passes, with the waits between capture sets that
# the bench's workload run has. It is given in the integration notes
# beside release 1.8's and judged by no goal.
[power]
workload = "+test=workload"
