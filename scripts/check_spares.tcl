# ============================================================
# check_spares.tcl
# Spare clusters complete, fixed and within reach
# ============================================================

# openroad -no_init -exit scripts/check_spares.tcl, with CHECK_DB naming
# the database. CHECK_REFERENCE may name the database in which the spares
# were made (after global placement): every spare must then be there
# with the same master, place and orientation.

set reach_um   200.0
set kinds      {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1
                nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
                mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1
                buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1}
set min_clusters 20

set failures 0
proc check {name passed {detail ""}} {
  puts [format "%s  %s%s" [expr {$passed ? "PASS" : "FAIL"}] $name [expr {$detail eq "" ? "" : ": $detail"}]]
  if {!$passed} {
    incr ::failures
  }
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL  database: CHECK_DB names no file"
  exit 1
}

# ============================================================
# Reference spares
# ============================================================

set reference {}
if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(CHECK_REFERENCE)
  foreach inst [[[$reference_db getChip] getBlock] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict set reference [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  check "reference spares" [expr {[dict size $reference] > 0}] "[dict size $reference] in $::env(CHECK_REFERENCE)"
  odb::dbDatabase_destroy $reference_db
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

# ============================================================
# Clusters
# ============================================================

set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c([0-9]+)_(.*)$} [$inst getName] -> cluster kind]} continue
  dict lappend clusters $cluster [list $kind $inst]
}
check "cluster count" [expr {[dict size $clusters] >= $min_clusters}] "[dict size $clusters] clusters"

set incomplete {}
set loose {}
set touchable {}
set centres {}
dict for {cluster members} $clusters {
  set xs {}
  set ys {}
  set found {}
  foreach member $members {
    lassign $member kind inst
    set master [[$inst getMaster] getName]
    dict set found $kind $master
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
    if {![string match tie* $kind] && $kind ne "flop" && ![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach {kind master} $kinds {
    if {![dict exists $found $kind] || [dict get $found $kind] ne $master} {
      lappend incomplete "spare_c${cluster}_$kind"
    }
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
check "clusters complete" [expr {![llength $incomplete]}] \
  "[llength $incomplete] missing or resized: [lrange $incomplete 0 9]"
check "spares fixed" [expr {![llength $loose]}] "[llength $loose] not FIXED: [lrange $loose 0 9]"
check "combinational spares dont_touch" [expr {![llength $touchable]}] "[lrange $touchable 0 9]"

# ============================================================
# Unchanged since they were made
# ============================================================

if {[dict size $reference]} {
  set changed {}
  dict for {name expected} $reference {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
      continue
    }
    set actual [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$actual ne $expected} {
      lappend changed "$name $expected -> $actual"
    }
  }
  check "spares unchanged since placement" [expr {![llength $changed]}] \
    "[llength $changed] changed: [lrange $changed 0 4]"
}

# ============================================================
# Reach
# ============================================================

# Every standard cell of the top but fill, taps and the spares themselves
set farthest 0.0
set farthest_cell ""
set beyond 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {[string match spare_* [$inst getName]]} continue
  incr counted
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy) / $units}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set nearest inf
  }
  if {$nearest > $reach_um} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
check "reach" [expr {$counted > 0 && $beyond == 0}] \
  [format "%d cells, %d beyond %.0f um; farthest %.1f um (%s)" $counted $beyond $reach_um $farthest $farthest_cell]

puts "check_spares: [dict size $clusters] clusters, [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
