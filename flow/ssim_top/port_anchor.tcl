# ============================================================
# port_anchor.tcl
# Port registers fixed beside the partition pins
# ============================================================

set block [ord::get_db_block]
set units [$block getDefUnits]

# The router's last stage and the collector's request and return registers
# connect straight to one partition's pins. Fix each beside its pin for
# global placement, which then draws the router and the lanes into the spine.
# port_release.tcl releases them for legalisation and repair.

# Pins of a single partition on the instance's nets; nets shared by several
# partitions (clock, reset, test and broadcast signals) do not count
proc partition_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "ssim_part"} {
        lappend pins $other
      }
    }
    if {[llength [lsort -unique [lmap pin $pins { [$pin getInst] getName }]]] == 1} {
      lappend found {*}$pins
    }
  }
  return $found
}

set offset  [expr {round(8.0 * $units)}]
set anchors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_router* $name] && ![string match u_collector* $name]} continue
  set pins [partition_pins $inst]
  if {[llength $pins] == 0} continue
  if {[llength [lsort -unique [lmap pin $pins { [$pin getInst] getName }]]] != 1} continue

  set pin  [lindex $pins 0]
  set part [[$pin getInst] getBBox]
  set box  [$pin getBBox]
  set y    [expr {([$box yMin] + [$box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
  if {[$box xMin] - [$part xMin] > [$part xMax] - [$box xMax]} {
    set x [expr {[$part xMax] + $offset}]
  } else {
    set x [expr {[$part xMin] - $offset - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set anchors $name $inst
}

# Clock gates go with the registers they clock
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_router* $name] && ![string match u_collector* $name]} continue
  if {[dict exists $anchors $name]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} continue
    if {![dict exists $anchors [[$load getInst] getName]]} {
      set xs {}
      break
    }
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} continue
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus FIRM
  dict set anchors $name $inst
}
puts "Port registers and gates beside the partitions: [dict size $anchors]"

# ============================================================
# Tile-store read capture registers
# ============================================================

# The single-port macro's outputs drive at most 64 fF, and its read path
# leaves little of the cycle (6.45 ns clock to output at the slow corner).
# Each capture register is fixed just outside the pin-side halo, in line
# with the pin that drives it, and its clock gate at the centre of the
# group.
set pin_halo [expr {round(20.0 * $units)}]
set captured {}
foreach inst [$block getInsts] {
  if {![string match u_tile_store/capture_buffer* [$inst getName]]} continue
  set input [$inst findITerm D]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue

  set pin   [$driver getBBox]
  set sram  [[$driver getInst] getBBox]
  set x     [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y     [expr {[$sram yMax] + $pin_halo}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend captured [[$inst findITerm CLK] getNet] $inst
}

foreach net [dict keys $captured] {
  set gate [[$net getFirstOutput] getInst]
  set members [dict get $captured $net]
  set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
  $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {[tcl::mathfunc::max {*}$ys] + [[$gate getMaster] getHeight] * 2}]
  $gate setPlacementStatus FIRM
}
set count [tcl::mathop::+ {*}[lmap net [dict keys $captured] { llength [dict get $captured $net] }]]
puts "Capture registers beside the SRAM pins: $count, [dict size $captured] clock gates"
