# ============================================================
# route_antenna.tcl
# Antenna repair with margin on the global routes
# ============================================================

# The flow's repair judges each layer's ratio alone, and the kit's rule
# sums the lower layers as well: the second top pass left five gates at
# 199.8 on Metal2 alone and 200.5 to 200.9 summed with Metal1. Nets within
# ANTENNA_RATIO_MARGIN percent of the limit get diodes here, ahead of the
# detailed router's own repair.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 3
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
write_guides $::env(RESULTS_DIR)/route.guide
