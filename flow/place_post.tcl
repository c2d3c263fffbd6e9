# ----------------------------------------------------------------------
# place_post.tcl
# Scan chains, spare cells and the spare REVISION ties, after global placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/revision_ties.tcl
