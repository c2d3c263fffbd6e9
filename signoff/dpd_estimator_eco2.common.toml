# ----------------------------------------------------------------------
# dpd_estimator_eco2.common.toml
# Design, files and modes of the release 1.5 configurations
# ----------------------------------------------------------------------

# The patched copy of the sources, whose design description names the
# copy's RTL, bench data and model
design  = "build/eco2/design.json"

[vars]
flow = "build/pnr/results/asap7/dpd_estimator/eco2"
base = "build/pnr/results/asap7/dpd_estimator/base"

# The synthesis of the patched RTL is the reference netlist of the change
[files]
synth = "build/eco2/syn/dpd_estimator.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

# The start is the rebuilt 1.4 layout, whose final DEF the change stage
# holds to run r11's SHA-256 before it starts.
[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "release 1.5 is a metal-only change of the routed 1.4 layout: only the metal and via masks may change, so every cell, the clock tree, the pins and the outline stay as 1.4 has them"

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
committed = "views/eco2/dpd_estimator.lef"
built     = "build/eco2/views/dpd_estimator.lef"

[[rebuilt]]
committed = "views/eco2/dpd_estimator_*.lib"
built     = "build/eco2/views/dpd_estimator_*.lib"

[[rebuilt]]
committed = "views/eco2/dpd_estimator_*.sdc"
built     = "build/eco2/views/dpd_estimator_*.sdc"

[[rebuilt]]
committed = "views/eco2/dpd_estimator_vt.txt"
built     = "build/eco2/views/dpd_estimator_vt.txt"

[[rebuilt]]
committed = "views/eco2/dpd_estimator_spares.txt"
built     = "build/eco2/views/dpd_estimator_spares.txt"
