# ============================================================
# pins.tcl
# Partition ports on the east edge of the logic band
# ============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set halo  [expr {round($::env(PART_MACRO_HALO) * $dbu)}]

# Band between the south banks' top and the north banks' bottom
set band_low  [$die yMin]
set band_high [$die yMax]
set middle    [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_low [expr {max($band_low, [$box yMax] + $halo)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - $halo)}]
  }
}
set band_low  [expr {double($band_low) / $dbu}]
set band_high [expr {double($band_high) / $dbu}]
puts "Port band on the east edge: $band_low to $band_high um"

# Ports of one interface, each bus in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports {}
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $ports]
  }
  return $names
}

# Interface segments from north to south, each in proportion to its ports
set groups [list \
  [port_names {cell_*}] \
  [port_names {clk_core rst_core_n scan_en test_mode scan_in* scan_out*}] \
  [port_names {xf_*}] \
  [port_names {rd_req rd_beam* rd_sample* rd_valid rd_data*}]]
set total [llength [concat {*}$groups]]
set top $band_high
foreach names $groups {
  set bottom [expr {$top - ($band_high - $band_low) * [llength $names] / $total}]
  set_io_pin_constraint -region right:$bottom-$top -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  set top $bottom
}
