# ============================================================
# pins.tcl
# Stream pins on the south edge, control on the west
# ============================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDefUnits]

proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ============================================================
# South edge: tile and echo streams, west to east
# ============================================================

set south [concat \
  tile_valid tile_ready tile_last [ports_of {tile_data\[*}] \
  [ports_of {echo_data\[*}] echo_last echo_valid echo_ready]

set south_pitch 2.10
set south_span  [expr {$south_pitch * ([llength $south] - 1)}]
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units - $south_span / 2}]
foreach name $south {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] \
    -pin_size {0.20 1.00} -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# ============================================================
# West edge: test, resets, clocks and register port
# ============================================================

# South to north, centred on the south region below the partitions
set west [concat \
  scan_en test_mode [ports_of {scan_in\[*}] [ports_of {scan_out\[*}] \
  rst_reg_n clk_reg clk_core rst_core_n \
  reg_req reg_write [ports_of {reg_addr\[*}] [ports_of {reg_wdata\[*}] \
  reg_ack [ports_of {reg_rdata\[*}]]

set west_pitch  2.40
set west_span   [expr {$west_pitch * ([llength $west] - 1)}]
set south_top   [expr {[[$block getCoreArea] yMin] / double($units) + $::env(FLOOR_SOUTH)}]
set y [expr {([$die yMin] / double($units) + $south_top) / 2 - $west_span / 2}]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] \
    -pin_size {1.00 0.20} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# Every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact [concat $south $west] [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 922 "Ports without a side: $missing"
}
