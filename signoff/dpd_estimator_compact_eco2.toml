# ----------------------------------------------------------------------
# dpd_estimator_compact_eco2.toml
# Sign-off configuration of release 1.5
# ----------------------------------------------------------------------

include = ["signoff/dpd_estimator_compact.limits.toml", "signoff/dpd_estimator_eco2.common.toml"]
name    = "dpd_estimator_compact-eco2"

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The stage routes 34 nets (17 new, 9 taps and cut D nets with the
# status register's QN, 8 tie nets) and holds every other wire as it
# was (runs/t07_eco2_trial.rst); the bound leaves nothing for the
# router to move elsewhere.
[[goal]]
figure = "nets_rerouted"
max    = 34

# ----------------------------------------------------------------------
# The REVISION case
# ----------------------------------------------------------------------

# The locked bench takes twelve runs, all locked, so the REVISION case
# counts for coverage and mutants as a bench of its own. Sign-off doesn't
# count it at a release; the project's revision checks run it there.
[[extra_bench]]
top      = "tb_dpd_estimator"
files    = ["build/eco2/src/tb/tb_dpd_estimator.sv"]
plusargs = ["+test=revision +cases=build/eco2/src/tests/cases"]

# ----------------------------------------------------------------------
# Power at full activity
# ----------------------------------------------------------------------

# The window of release 1.4: from cycle 1,040, the last capture beat of
# the first set, to cycle 1,837,680, in the second pass's readout;
# 1.110 ns a cycle.
[power]
workload = "+test=full_pass +cases=build/eco2/src/tests/cases"
from_ns  = 1154.4
to_ns    = 2039824.8

# The goal of the 900 MHz grade, net of the 1.5 mW that sign-off adds to
# each of the ten SRAMs for IR analysis
[[goal]]
figure = "net_power_mw"
value  = "power_mw - 15.0"
max    = 16.5
