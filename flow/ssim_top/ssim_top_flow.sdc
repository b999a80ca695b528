# ============================================================
# ssim_top_flow.sdc
# Flow constraints: functional mode with scan enable free
# ============================================================

# ORFS reads a copy of this file from its results folder, so the
# functional constraints are found by the exported flow folder.
source $::env(TOP_FLOW_DIR)/ssim_top_func.sdc

# ============================================================
# Scan shift
# ============================================================

# scan_en is left free here, so that the flow times the stitched shift
# paths at the functional periods and repairs their hold. Sign-off holds
# it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_clock -max 4.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# scan_en is a constant in both sign-off modes, so its own arrival is
# never timed there. Freed here, it would be held to the functional
# period across the die into every scan flop and every partition: no
# setup check from it in the flow. Its hold is still repaired.
set_false_path -setup -from [get_ports scan_en]
