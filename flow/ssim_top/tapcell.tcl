# ============================================================
# tapcell.tcl
# Rows cut around the macros with a halo
# ============================================================

# The kit needs no taps. The halo also clears the narrow gap inside each SRAM
# pair, which no power strap reaches.
cut_rows -halo_width_x 6 -halo_width_y 6
