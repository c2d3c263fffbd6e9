# ----------------------------------------------------------------------
# dpd_estimator_1000.common.toml
# Design, files and modes of the 1 GHz grade
# ----------------------------------------------------------------------

design  = "designs/dpd_estimator_1000.json"

[vars]
flow = "build/1000/pnr/results/asap7/dpd_estimator/base"

[files]
synth = "build/1000/syn/dpd_estimator.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpd_estimator_1000_func.sdc"]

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
committed = "views/1000/dpd_estimator.lef"
built     = "build/1000/views/dpd_estimator.lef"

[[rebuilt]]
committed = "views/1000/dpd_estimator_*.lib"
built     = "build/1000/views/dpd_estimator_*.lib"

[[rebuilt]]
committed = "views/1000/dpd_estimator_*.sdc"
built     = "build/1000/views/dpd_estimator_*.sdc"

[[rebuilt]]
committed = "views/1000/dpd_estimator_vt.txt"
built     = "build/1000/views/dpd_estimator_vt.txt"

[[rebuilt]]
committed = "views/1000/dpd_estimator_spares.txt"
built     = "build/1000/views/dpd_estimator_spares.txt"
