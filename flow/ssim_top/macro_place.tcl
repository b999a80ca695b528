# ============================================================
# macro_place.tcl
# Partitions, tile-store SRAMs and placement blockages
# ============================================================

set block [ord::get_db_block]
set units [$block getDefUnits]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# Macros go on a grid common to both routing pitches (0.42 and 0.48 um),
# so that their pins stay on the tracks in either orientation
set grid 3.36

proc snap {value grid direction} {
  return [expr {[tcl::mathfunc::$direction [expr {$value / $grid}]] * $grid}]
}

proc place_macro_at {inst x y orient} {
  set units [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

proc box_of {inst} {
  set units [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
               [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# ============================================================
# Partitions
# ============================================================

# Two rows of two beside the spine. West copies keep R0 and east copies are
# mirrored (MY), so that every port edge faces the spine.
set partitions [macros_of ssim_part]
if {[llength $partitions] != 4} {
  utl::error FLW 920 "Expected four partitions, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width  [expr {[$part_master getWidth] / double($units)}]
set part_height [expr {[$part_master getHeight] / double($units)}]

set west_x  [snap $core_x0 $grid ceil]
set east_x  [snap [expr {$core_x1 - $part_width}] $grid floor]
set north_y [snap [expr {$core_y1 - $part_height}] $grid floor]
set south_y [snap [expr {$north_y - $::env(FLOOR_CHANNEL) - $part_height}] $grid ceil]

set slots [list \
  [list $west_x $south_y R0] [list $east_x $south_y MY] \
  [list $west_x $north_y R0] [list $east_x $north_y MY]]

foreach inst $partitions slot $slots {
  place_macro_at $inst {*}$slot
  puts "Partition [$inst getName] at [box_of $inst] [$inst getOrient]"
}

set spine_x0 [expr {$west_x + $part_width}]
set spine_x1 $east_x

# ============================================================
# Tile-store SRAMs
# ============================================================

# Along the south edge, a pair either side of the stream pins, pins facing
# north (MX in the west, R180 in the east)
set srams [macros_of RM_IHPSG13_*]
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]

set centre_x    [expr {($spine_x0 + $spine_x1) / 2}]
set stream_gap  400.0
set pair_gap    10.0
set sram_y      [snap $core_y0 $grid ceil]
set inner_west  [snap [expr {$centre_x - $stream_gap / 2 - $sram_width}] $grid floor]
set outer_west  [snap [expr {$inner_west - $pair_gap - $sram_width}] $grid floor]
set inner_east  [snap [expr {$centre_x + $stream_gap / 2}] $grid ceil]
set outer_east  [snap [expr {$inner_east + $sram_width + $pair_gap}] $grid ceil]

set slots [list \
  [list $outer_west $sram_y MX] [list $inner_west $sram_y MX] \
  [list $inner_east $sram_y R180] [list $outer_east $sram_y R180]]

foreach inst $srams slot $slots {
  place_macro_at $inst {*}$slot
  puts "SRAM [$inst getName] at [box_of $inst] [$inst getOrient]"
}

# ============================================================
# Placement blockages
# ============================================================

# Channel between the rows: no logic
set channel_y0 [expr {$south_y + $part_height}]
set channel_y1 $north_y
create_blockage -region [list $west_x $channel_y0 $spine_x0 $channel_y1]
create_blockage -region [list $spine_x1 $channel_y0 [expr {$east_x + $part_width}] $channel_y1]

# SRAM halos, wider on the pin side
set halo     10.0
set pin_halo 20.0
create_blockage -region [list [expr {$outer_west - $halo}] $core_y0 \
  [expr {$inner_west + $sram_width + $halo}] [expr {$sram_y + $sram_height + $pin_halo}]]
create_blockage -region [list [expr {$inner_east - $halo}] $core_y0 \
  [expr {$outer_east + $sram_width + $halo}] [expr {$sram_y + $sram_height + $pin_halo}]]
