# ----------------------------------------------------------------------
# dpd_estimator_1000_func.sdc
# Functional mode of the 1 GHz grade (1.000 ns)
# ----------------------------------------------------------------------

# The port budgets keep their outside delays, since the wires and
# registers beyond the pins don't speed up with the block's clock.
set clock_period 1000

source [file join [file dirname [info script]] dpd_estimator_func.sdc]
