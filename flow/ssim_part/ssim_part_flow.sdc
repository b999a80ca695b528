# ============================================================
# ssim_part_flow.sdc
# Flow constraints: functional mode with scan enable free
# ============================================================

# ORFS reads a copy of this file from its results folder, so the
# functional constraints are found by the exported flow folder.
source $::env(PART_FLOW_DIR)/ssim_part_func.sdc

# ------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------
# scan_en is left free here, so that the flow times the stitched shift
# paths at the functional period and repairs their hold. Sign-off holds
# it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0     [get_ports scan_en]
