# ============================================================
# check_floorplan_top.tcl
# Top-level floorplan rules on the placed design
# ============================================================

# Run in openroad through ORFS ('make run RUN_SCRIPT=...'), or alone with
# CHECK_DB naming the database (default RESULTS_DIR/3_place.odb).

set failures 0
proc check {name passed {detail ""}} {
  puts [format "%s  %s%s" [expr {$passed ? "PASS" : "FAIL"}] $name [expr {$detail eq "" ? "" : ": $detail"}]]
  if {!$passed} {
    incr ::failures
  }
}

if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
read_db $database
set block [ord::get_db_block]
set units [$block getDefUnits]

set channel_max      40.0
set spine_range      {250.0 350.0}
set top_signal_layer Metal5

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Bounding box of a port's pin shapes
proc pin_box {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend boxes [box_um $shape]
    }
  }
  if {![llength $boxes]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] \
               [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] \
               [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] \
               [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]]]
}

# Centre of an instance's signal pins
proc signal_pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set centre_x [expr {($die_x0 + $die_x1) / 2}]

# ============================================================
# Partitions
# ============================================================

# Two rows of two with their port edges facing the central spine
set partitions [instances_of ssim_part]
check "four partitions" [expr {[llength $partitions] == 4}] "found [llength $partitions]"

set west {}
set east {}
foreach part $partitions {
  set box [box_um [$part getBBox]]
  dict set boxes [$part getName] $box
  if {[lindex $box 2] <= $centre_x} {
    lappend west $part
  } elseif {[lindex $box 0] >= $centre_x} {
    lappend east $part
  }
}
check "two partitions either side of the spine" [expr {[llength $west] == 2 && [llength $east] == 2}] \
  "west [lmap p $west { $p getName }], east [lmap p $east { $p getName }]"

foreach part $partitions {
  set name [$part getName]
  lassign [dict get $boxes $name] x0 y0 x1 y1
  check "$name inside the die" \
    [expr {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}] "$x0 $y0 $x1 $y1"
  set in_west [expr {[lsearch -exact $west $part] >= 0}]
  set wanted [expr {$in_west ? "R0" : "MY"}]
  check "$name orientation $wanted" [expr {[$part getOrient] eq $wanted}] [$part getOrient]
  lassign [signal_pin_centre $part] pin_x pin_y
  set facing_east [expr {abs($pin_x - $x1) < abs($pin_x - $x0)}]
  check "$name port edge faces the spine" [expr {$facing_east == $in_west}] \
    [format "pins at x %.1f, block %.1f..%.1f" $pin_x $x0 $x1]
}

if {[llength $west] == 2 && [llength $east] == 2} {
  set spine_x0 [tcl::mathfunc::max {*}[lmap p $west { lindex [dict get $boxes [$p getName]] 2 }]]
  set spine_x1 [tcl::mathfunc::min {*}[lmap p $east { lindex [dict get $boxes [$p getName]] 0 }]]
  set spine [expr {$spine_x1 - $spine_x0}]
  check "spine width" [expr {$spine >= [lindex $spine_range 0] && $spine <= [lindex $spine_range 1]}] \
    [format "%.2f um" $spine]
  set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
  check "spine centred on the die" [expr {abs($spine_centre - $centre_x) < 5.0}] \
    [format "spine centre %.2f, die centre %.2f" $spine_centre $centre_x]

  # Channel between the rows: at most 40 um, blocked, with no cell in it
  foreach column {west east} {
    set members [lsort -real -index 1 [lmap p [set $column] { list [$p getName] [lindex [dict get $boxes [$p getName]] 1] }]]
    lassign [dict get $boxes [lindex $members 0 0]] low_x0 low_y0 low_x1 low_y1
    lassign [dict get $boxes [lindex $members 1 0]] high_x0 high_y0 high_x1 high_y1
    set channel [expr {$high_y0 - $low_y1}]
    check "$column channel width" [expr {$channel > 0.0 && $channel <= $channel_max}] [format "%.2f um" $channel]

    set channel_box [list $low_x0 $low_y1 $low_x1 $high_y0]
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
      if {$bx0 <= $low_x0 + 0.01 && $by0 <= $low_y1 + 0.01 && $bx1 >= $low_x1 - 0.01 && $by1 >= $high_y0 - 0.01} {
        set covered 1
      }
    }
    check "$column channel under a placement blockage" $covered

    set intruders {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      if {[overlaps $channel_box [box_um [$inst getBBox]]]} {
        lappend intruders [$inst getName]
      }
    }
    check "$column channel free of cells" [expr {![llength $intruders]}] [lrange $intruders 0 4]
  }
}

# ============================================================
# Tile-store SRAMs
# ============================================================

# South of the partitions, pins facing north, a pair either side of the
# stream pins
set south_top $die_y1
foreach part $partitions {
  set south_top [expr {min($south_top, [lindex [dict get $boxes [$part getName]] 1])}]
}

set srams [instances_of RM_IHPSG13_*]
check "four tile-store SRAMs" [expr {[llength $srams] == 4}] "found [llength $srams]"
foreach sram $srams {
  set box [box_um [$sram getBBox]]
  lassign $box x0 y0 x1 y1
  lassign [signal_pin_centre $sram] pin_x pin_y
  check "[$sram getName] in the south region" [expr {$y1 <= $south_top}] $box
  check "[$sram getName] pins face north" [expr {abs($pin_y - $y1) < abs($pin_y - $y0)}] \
    [format "%s, pins at y %.1f" [$sram getOrient] $pin_y]
}

# Each read capture register beside the SRAM pin that drives it, traced
# back through any repair buffers. The pin-side halo is 20 um, and
# legalising 32 registers in line with a macro's outputs moves some of
# them up to 30 um further; 60 um of wire is about 12 fF of the output's
# 64 fF.
set capture_reach 60.0
set captures 0
set far {}
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_store/capture_buffer[01]_(even|odd)} [$inst getName]]} continue
  set input [$inst findITerm D]
  set driver [[$input getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  incr captures
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    lappend far "[$inst getName] (no SRAM pin)"
    continue
  }
  lassign [box_um [$input getBBox]] ix0 iy0 ix1 iy1
  lassign [box_um [$driver getBBox]] px0 py0 px1 py1
  set distance [expr {abs(($ix0 + $ix1 - $px0 - $px1) / 2) + abs(($iy0 + $iy1 - $py0 - $py1) / 2)}]
  if {$distance > $capture_reach} {
    lappend far [format "%s %.1f um" [$inst getName] $distance]
  }
}
check "128 read capture registers" [expr {$captures == 128}] "found $captures"
check "read capture registers within $capture_reach um of their SRAM pin" [expr {![llength $far]}] \
  "[llength $far] over: [lrange $far 0 2]"

# ============================================================
# Pins
# ============================================================

# Streams on the south edge, west to east in this order
set south_order [list tile_valid tile_ready tile_last]
for {set bit 0} {$bit < 64} {incr bit} { lappend south_order "tile_data\[$bit\]" }
for {set bit 0} {$bit < 64} {incr bit} { lappend south_order "echo_data\[$bit\]" }
lappend south_order echo_last echo_valid echo_ready

set missing {}
set off_edge {}
set xs {}
foreach name $south_order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set box [pin_box $bterm]
  if {$box eq "" || [lindex $box 1] > $die_y0 + 0.01} {
    lappend off_edge $name
    continue
  }
  lappend xs [list $name [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
}
check "stream ports present" [expr {![llength $missing]}] [lrange $missing 0 4]
check "stream pins on the south edge" [expr {![llength $off_edge]}] [lrange $off_edge 0 4]

if {![llength $missing] && ![llength $off_edge]} {
  set disorder {}
  for {set k 0} {$k < [llength $xs] - 1} {incr k} {
    if {[lindex $xs $k 1] >= [lindex $xs [expr {$k + 1}] 1]} {
      lappend disorder "[lindex $xs $k 0] before [lindex $xs [expr {$k + 1}] 0]"
    }
  }
  check "stream pin order west to east" [expr {![llength $disorder]}] [join [lrange $disorder 0 2] "; "]

  if {[llength $srams] == 4} {
    set stream_x0 [lindex $xs 0 1]
    set stream_x1 [lindex $xs end 1]
    set west_count 0
    set east_count 0
    foreach sram $srams {
      lassign [box_um [$sram getBBox]] x0 y0 x1 y1
      if {$x1 <= $stream_x0} { incr west_count }
      if {$x0 >= $stream_x1} { incr east_count }
    }
    check "SRAM pairs either side of the stream pins" [expr {$west_count == 2 && $east_count == 2}] \
      [format "%d west, %d east of %.1f..%.1f" $west_count $east_count $stream_x0 $stream_x1]
  }
}

# Register port, clocks, resets and test ports on the west edge, beside
# the south region
set wrong {}
set sides 0
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $south_order $name] >= 0} continue
  if {![regexp {^(reg_|clk_|rst_|scan_|test_mode)} $name]} {
    lappend others $name
    continue
  }
  incr sides
  set box [pin_box $bterm]
  if {$box eq "" || [lindex $box 0] > $die_x0 + 0.01 || [lindex $box 3] > $south_top} {
    lappend wrong $name
  }
}
check "control pins on the west edge of the south region" [expr {$sides > 0 && ![llength $wrong]}] [lrange $wrong 0 4]
check "no port without a side" [expr {![llength $others]}] [lrange $others 0 4]

# ============================================================
# Routing layers
# ============================================================

# Signals up to Metal5: the router's limit, the pins and any wire drawn
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
check "signal routing ends at $top_signal_layer" [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "level [$block getMaxRoutingLayer], $top_signal_layer is level $top_level"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check "signal pins at or below $top_signal_layer" [expr {![llength $high_pins]}] [lrange $high_pins 0 4]

set high_wires {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
check "signal wires at or below $top_signal_layer" [expr {![llength $high_wires]}] [lrange $high_wires 0 4]

# ============================================================
# Verdict
# ============================================================

if {$failures} {
  utl::error FLW 930 "check_floorplan_top: $failures check(s) failed on $database"
}
puts "check_floorplan_top: all checks pass on $database"
