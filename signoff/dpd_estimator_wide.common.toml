# ----------------------------------------------------------------------
# dpd_estimator_wide.common.toml
# Design, files and modes of the wide-bank derivative
# ----------------------------------------------------------------------

design  = "designs/dpd_estimator_wide.json"

[vars]
flow = "build/wide/pnr/results/asap7/dpd_estimator/base"

[files]
synth = "build/wide/syn/dpd_estimator.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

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
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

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
committed = "views/wide/dpd_estimator.lef"
built     = "build/wide/views/dpd_estimator.lef"

[[rebuilt]]
committed = "views/wide/dpd_estimator_*.lib"
built     = "build/wide/views/dpd_estimator_*.lib"

[[rebuilt]]
committed = "views/wide/dpd_estimator_*.sdc"
built     = "build/wide/views/dpd_estimator_*.sdc"

[[rebuilt]]
committed = "views/wide/dpd_estimator_vt.txt"
built     = "build/wide/views/dpd_estimator_vt.txt"

[[rebuilt]]
committed = "views/wide/dpd_estimator_spares.txt"
built     = "build/wide/views/dpd_estimator_spares.txt"
