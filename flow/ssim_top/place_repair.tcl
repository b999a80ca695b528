# ============================================================
# place_repair.tcl
# Electrical and setup repair of the placed design
# ============================================================

source $::env(FLOW_COMMON_DIR)/signoff_rc.tcl
estimate_parasitics -placement

# Test nets
# The resizer leaves nets under case analysis alone, so scan_en and
# test_mode would keep their whole fanout unbuffered. Lift the functional
# values while the electrical repair runs.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup
source $::env(TOP_FLOW_DIR)/buffer_chains.tcl
repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -setup
remove_rebuffer_chains

# Legalisation
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
