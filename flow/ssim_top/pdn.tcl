# ============================================================
# pdn.tcl
# Top grid on Metal5, TopMetal1 and TopMetal2
# ============================================================

# ============================================================
# Global connections
# ============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================
# Core grid
# ============================================================

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.00 -pitch 50.4 -offset 12.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================
# Partitions
# ============================================================

# Their own grid ends in TopMetal1 stripes, which the core's TopMetal2
# straps cross
define_pdn_grid -name partition -macro -cells ssim_part -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ============================================================
# Tile-store SRAMs
# ============================================================

# VDD!, VDDARRAY! and VSS! run upright on Metal4: cross them with Metal5
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.6 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
