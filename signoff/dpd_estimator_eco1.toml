# ----------------------------------------------------------------------
# dpd_estimator_eco1.toml
# Sign-off of the release 1.1 functional ECO
# ----------------------------------------------------------------------

include = "signoff/dpd_estimator.limits.toml"
name    = "dpd_estimator-eco1"
design  = "build/eco1/design.json"

[vars]
flow = "build/pnr/results/asap7/dpd_estimator/eco1"
base = "build/pnr/results/asap7/dpd_estimator/base"

# The synthesis of the patched RTL, whose cones the ECO copied into the
# 1.0 layout
[files]
synth = "build/eco1/syn/dpd_estimator.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed 1.0 layout: the macro's pins, outline and every placed 1.0 cell stay where integration has them"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# From the patch size: the 59 cells of the patch (51 copied gates and 8
# registers), at most one buffer for each of its 36 cut points, one
# scan_out buffer for each new register, and one delay cell for each of
# the 16 D and SI pins of the new registers.
[[goal]]
figure = "cells_added"
max    = 119

# From the trial ECO run (runs/t03_eco1_trial.rst): 176 nets, with a
# margin of 25% for the router's changes to neighbouring wires.
[[goal]]
figure = "nets_rerouted"
max    = 220

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpd_estimator_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_estimator_shift.sdc"]

# ----------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and the chains stitched by location in the layout"

# ----------------------------------------------------------------------
# Hand-off views kept in the repository
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/dpd_estimator.lef"
built     = "build/eco1/views/dpd_estimator.lef"

[[rebuilt]]
committed = "views/eco1/dpd_estimator_*.lib"
built     = "build/eco1/views/dpd_estimator_*.lib"

[[rebuilt]]
committed = "views/eco1/dpd_estimator_*.sdc"
built     = "build/eco1/views/dpd_estimator_*.sdc"

[[rebuilt]]
committed = "views/eco1/dpd_estimator_vt.txt"
built     = "build/eco1/views/dpd_estimator_vt.txt"
