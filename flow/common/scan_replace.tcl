# ============================================================
# scan_replace.tcl
# Scan flops in place of plain flops
# ============================================================

# This runs after the floorplan and before the power grid, since
# scan_replace stops on IHP once the grid is built. Chains are stitched
# later; the timing from here on sees the scan flops.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
report_dft_config
scan_replace
