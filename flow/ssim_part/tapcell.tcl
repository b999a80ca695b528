# ============================================================
# tapcell.tcl
# Rows cut around the banks; no taps on IHP
# ============================================================

# The halo keeps cells off the bank edges. Slivers under 14 um are cut
# too: they hold no useful logic beside a macro.
cut_rows -halo_width_x $::env(PART_MACRO_HALO) -halo_width_y $::env(PART_MACRO_HALO) \
  -row_min_width 14.0
