# ============================================================
# place_repair.tcl
# Setup repair after placement resizing
# ============================================================

# Placed timing must hold before the clock tree is built, and the stock
# placement stage only repairs slew, capacitance and fanout. Detailed
# placement then legalizes what this moves or adds.
source $::env(FLOW_COMMON_DIR)/signoff_rc.tcl
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Supplies of the buffers added since global placement
global_connect
