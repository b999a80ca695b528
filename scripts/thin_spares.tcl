# ============================================================
# thin_spares.tcl
# Copy of a database without the middle spine clusters
# ============================================================

# openroad -no_init -exit scripts/thin_spares.tcl, with CHECK_DB the
# database and THIN_DB the copy to write. The spine keeps only its end
# clusters, so the check of the spares' reach must fail on the copy.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set removed 0
set doomed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(22|23|24|25|26)_} [$inst getName]]} {
    lappend doomed $inst
  }
}
foreach inst $doomed {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}
foreach inst $doomed {
  odb::dbInst_destroy $inst
  incr removed
}
if {!$removed} {
  utl::error FLW 943 "thin_spares: no spine cluster in $::env(CHECK_DB)"
}
puts "thin_spares: $removed cells removed"
write_db $::env(THIN_DB)
