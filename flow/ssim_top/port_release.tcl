# ============================================================
# port_release.tcl
# Port registers released after global placement
# ============================================================

# port_anchor.tcl fixed them beside the partition pins; let legalisation and
# timing repair treat them like any other cell from here on
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Port registers released: $released"
