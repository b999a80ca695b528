# ============================================================
# layout_image.tcl
# Picture of a placed design, without a display
# ============================================================

# Sourced with a design loaded, or run alone as
# openroad -exit layout_image.tcl with LAYOUT_DB set. LAYOUT_IMAGE names
# the picture; QT_QPA_PLATFORM=offscreen keeps the GUI off screen.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(LAYOUT_DB)
}

proc save_layout {} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 700.0}] $::env(LAYOUT_IMAGE)
}

gui::show save_layout false
