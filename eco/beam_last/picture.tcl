# ============================================================
# picture.tcl
# Pictures of the ECO's cells in the routed top
# ============================================================

# openroad -exit eco/beam_last/picture.tcl with LAYOUT_DB and
# PICTURE_DIR set, under QT_QPA_PLATFORM=offscreen
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set new_cells {
  {u_reg_file/u_config.value\[7\]$_DFF_PN0_} {u_reg_file/active\[263\]$_DFF_PN0_}
  eco_address_high eco_address_mid eco_address_config eco_read_data_8
  {u_collector/burst_end$_DFF_PN0_} eco_sample_low eco_sample_high eco_beam_end eco_echo_last
}

# One picture of 60 x 40 um around each group of new cells
proc save_area {name cells} {
  global block
  set units [$block getDefUnits]
  set xs {}
  set ys {}
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      utl::error ECO 20 "no instance $cell"
    }
    lappend xs [[$inst getBBox] xMin]
    lappend ys [[$inst getBBox] yMin]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $units}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $units}]
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -area [list [expr {$x - 30}] [expr {$y - 20}] [expr {$x + 30}] [expr {$y + 20}]] \
    -resolution 0.05 $::env(PICTURE_DIR)/$name.png
}

proc save_pictures {} {
  save_area ssim_top_beam_last_collector {{u_collector/burst_end$_DFF_PN0_} eco_sample_low eco_sample_high eco_beam_end eco_echo_last}
  save_area ssim_top_beam_last_readback {eco_address_high eco_address_mid eco_address_config}
}

gui::show save_pictures false
