# ============================================================
# cts_post.tcl
# Timing repair on the built clock tree of the top
# ============================================================

# Repeaters on nets across a partition land inside it, far from a row.
# ORFS clears the placement stage's DETAIL_PLACEMENT_ARGS by now.
set ::env(DETAIL_PLACEMENT_ARGS) $::env(TOP_DETAIL_PLACEMENT_ARGS)
source $::env(TOP_FLOW_DIR)/clock_fanout.tcl
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
source $::env(TOP_FLOW_DIR)/clock_slew.tcl
source $::env(FLOW_COMMON_DIR)/cts_repair.tcl

# Setup repair on the tree strings rebuffers as it does at placement
source $::env(TOP_FLOW_DIR)/buffer_chains.tcl
remove_rebuffer_chains
repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -hold

# Legalisation
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
