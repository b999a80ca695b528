# ============================================================
# macro_place.tcl
# Banks in two rows facing across the logic band
# ============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

proc snap_down {value grid} {
  expr {($value / $grid) * $grid}
}

# Banks in bank order; the bank number is the index in the instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MEMORY_SHAPES)} {
    lappend banks $inst
  }
}
set banks [lmap pair [lsort -dictionary -index 0 [lmap inst $banks {list [$inst getName] $inst}]] {
  lindex $pair 1
}]
if {[llength $banks] != 4} {
  utl::error FLW 901 "Expected four banks, found [llength $banks]"
}

set master [[lindex $banks 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

# Channel 0 (banks 0 and 1) in the west half, channel 1 (banks 2 and 3)
# in the east half. Even banks sit on the north edge upright, odd banks
# on the south edge mirrored, so both banks of a channel face the band
# with their pins and bits at the same x.
set west  [$core xMin]
set east  [snap_down [expr {[$core xMax] - $width}] $grid]
set north [snap_down [expr {[$core yMax] - $height}] $grid]
set south [$core yMin]

foreach inst $banks x [list $west $west $east $east] \
    y [list $north $south $north $south] orient {R0 MX R0 MX} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Bank [$inst getName]: [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}
