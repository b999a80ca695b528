# ============================================================
# pdn.tcl
# Partition grid on Metal5 and TopMetal1 with bank straps
# ============================================================

# ------------------------------------------------------------
# Global connections
# ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The banks' periphery (VDD!) and array (VDDARRAY!) supplies both run
# from the core supply.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------
# TopMetal1 straps are the partition's supply pins; the top reaches
# them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# No Metal5 straps over the cells: running along the Metal1 rails, they
# would block the rails' via stacks to TopMetal1.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 50.4 -offset 12.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------
# The banks' supply pins run upright on Metal4 under a Metal1 to Metal4
# obstruction: Metal5 straps across them take the supply up to
# TopMetal1.
define_pdn_grid -name banks -macro -cells $::env(MEMORY_SHAPES) -halo 2.0 \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid banks -layer Metal5 -width 4.0 -pitch 17.0 -offset 4.0

add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
