# ============================================================
# register_place.tcl
# Lane registers moved to their logic after global placement
# ============================================================

# Global placement draws a register towards the larger group of pins on
# its nets. A stage-1 product register has one input and a wide fanout
# into stage 2, so it landed up to 1.2 mm from the gate that computes it,
# at the end of 0.85 ns of wire buffers on a path that misses setup. The
# stage-1 registers now sit at the gate that drives them, and the lanes'
# input registers in the tile store (records and the cell's place in the
# read order) at the centre of the logic they feed.
# The long wire then starts at a register, where the repair buffers it
# from a clean edge.

set block [ord::get_db_block]
set units [$block getDefUnits]
set reach [expr {round(50.0 * $units)}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# Stage-1 registers: to the gate on the D pin
set moved_stage1 0
set before {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane[0-9]+/s1_} [$inst getName]]} continue
  set input [$inst findITerm D]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue

  lassign [centre $inst] x y
  lassign [centre [$driver getInst]] dx dy
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  if {$distance <= $reach} continue
  lappend before [expr {$distance / double($units)}]
  move_to $inst $dx $dy
  incr moved_stage1
}
if {$moved_stage1} {
  puts [format "Stage-1 registers moved to their driver: %d, up to %.0f um away before" \
    $moved_stage1 [tcl::mathfunc::max {*}$before]]
} else {
  puts "Stage-1 registers moved to their driver: 0"
}

# Lane input registers: to the centre of their loads
set moved_input 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_store/(lane[0-9]+_record|cell_)} [$inst getName]]} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output || [[[$load getInst] getMaster] isBlock]} continue
    lassign [centre [$load getInst]] lx ly
    lappend xs $lx
    lappend ys $ly
  }
  if {![llength $xs]} continue

  lassign [centre $inst] x y
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {abs($x - $cx) + abs($y - $cy) <= $reach} continue
  move_to $inst $cx $cy
  incr moved_input
}
puts "Lane input registers moved to their loads: $moved_input"
