# ============================================================
# spares.tcl
# Spare-cell clusters for metal-only changes
# ============================================================

# Sourced after global placement, before the scan stitcher. Each cluster
# holds two NAND2, two NOR2, two inverters, a MUX2, an AOI21, an OAI21, a
# buffer and one scan flop of the design's kind, in two rows near its
# centre. Inputs are tied through tie cells of the cluster and outputs
# stay open. The flop takes clk_core, so that the tree builder makes it a
# sink of the nearest leaf; its data, scan and reset inputs are tied.
# Every spare is FIXED. Only the combinational spares, the tie cells and
# their nets are dont_touch, because a dont_touch flop stops the tree
# builder.

# The flow sources hooks inside a procedure, so the procedures below
# share their state through global names
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDefUnits]
set ::spare_block $block
set ::spare_units $units

# Cluster centres in um: the south region above the SRAMs, the gaps
# beside them, and the spine between the partition columns
set spare_centres {}
foreach x {160 380 600 820 1040 1260 1480 1700 1920 2140 2360 2580 2800 3020 3240} {
  lappend spare_centres [list $x 390]
}
foreach x {150 460 1560 1780 2880 3170} {
  lappend spare_centres [list $x 130]
}
foreach y {615 800 985 1170 1355 1540 1725} {
  lappend spare_centres [list 1669 $y]
}

set spare_logic {
  nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1   nor2_1  sg13g2_nor2_1
  inv_0   sg13g2_inv_1    inv_1   sg13g2_inv_1
  mux2    sg13g2_mux2_1   aoi21   sg13g2_a21oi_1
  oai21   sg13g2_o21ai_1  buf     sg13g2_buf_1
}
set spare_flop_master sg13g2_sdfrbpq_1
set tie_fanout        8

# ============================================================
# Free sites
# ============================================================

# Only macros, blockages and cells already FIXED (taps, earlier spares)
# block a spare; movable cells are legalized around the spares later.
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x0 y0 x1 y1} {
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The row nearest a point among those that span it (rows are cut at the
# macros), and a run of free sites in it wide enough for the given width,
# searched outwards from the point
proc spare_slot {x y width} {
  set best ""
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "spares: no row spans x = [expr {$x / double($::spare_units)}] um"
  }
  set row   [lindex $best 1]
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set x0 [expr {$start + $sign * $step * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
      if {[spare_free $x0 [$box yMin] $x1 [$box yMax]]} {
        return [list $x0 [$box yMin] [$row getOrient]]
      }
    }
  }
  utl::error FLW 940 "spares: no free run of [expr {$width / double($::spare_units)}] um near ([expr {$x / double($::spare_units)}], [expr {$y / double($::spare_units)}])"
}

# Cells placed side by side from a slot, FIXED, and marked blocked
proc spare_row {cells x y} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [spare_slot $x $y $width] x0 y0 orient
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr x0 [[$inst getMaster] getWidth]
  }
}

# ============================================================
# Clusters
# ============================================================

set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} {
  utl::error FLW 941 "spares: no clk_core net"
}

set spare_count 0
set untouched {}
set index 0
foreach centre $spare_centres {
  lassign $centre cx cy
  set prefix [format "spare_c%02d" $index]
  set x [expr {round($cx * $units)}]
  set y [expr {round($cy * $units)}]

  # Cells
  set logic {}
  foreach {name master} $spare_logic {
    lappend logic [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
  }
  set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] ${prefix}_flop]

  # Inputs to tie: every signal input but the flop's clock and reset
  set low_pins {}
  foreach inst [concat $logic [list $flop]] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {$inst eq $flop && [$mterm getName] in {CLK RESET_B}} continue
      lappend low_pins $iterm
    }
  }

  set ties {}
  set tie_count [expr {([llength $low_pins] + $tie_fanout - 1) / $tie_fanout}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$tie]
    set net  [odb::dbNet_create $block ${prefix}_low_$tie]
    [$cell findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $cell
  }
  set high_cell [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
  set high_net  [odb::dbNet_create $block ${prefix}_high]
  [$high_cell findITerm L_HI] connect $high_net
  [$flop findITerm RESET_B] connect $high_net
  $high_net setDoNotTouch 1
  lappend ties $high_cell

  [$flop findITerm CLK] connect $clock_net

  # Places: the flop and its ties in one row, the gates in the next
  spare_row [concat [list $flop] $ties] $x [expr {$y + round(2.0 * $units)}]
  spare_row $logic $x [expr {$y - round(2.0 * $units)}]

  lappend untouched {*}$logic {*}$ties
  incr spare_count [expr {[llength $logic] + 1}]
  incr index
}

# Supplies first: global_connect skips a dont_touch cell
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
puts "Spare clusters: [llength $spare_centres], spare cells: $spare_count, with their tie cells"
