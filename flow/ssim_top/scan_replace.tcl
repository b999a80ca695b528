# ============================================================
# scan_replace.tcl
# Scan flip-flops in place of plain ones
# ============================================================

# Chains are stitched after placement; only the cells change here
set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace
report_dft_config
