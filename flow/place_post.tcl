# ----------------------------------------------------------------------
# place_post.tcl
# Scan chains, then spare cells, after global placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
