# ============================================================
# place_post.tcl
# Port release, register moves, spares, scan stitching and checks
# ============================================================

source $::env(TOP_FLOW_DIR)/port_release.tcl
source $::env(TOP_FLOW_DIR)/register_place.tcl
source $::env(TOP_FLOW_DIR)/spares.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_CHECK_SCRIPT)
