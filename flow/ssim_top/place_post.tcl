# ============================================================
# place_post.tcl
# Port release, scan stitching and checks after global placement
# ============================================================

source $::env(TOP_FLOW_DIR)/port_release.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_CHECK_SCRIPT)
