# ============================================================
# route_prepare.tcl
# Antenna diodes at the partitions, then layer adjustment
# ============================================================

# The partition's abstract has no antenna values, so the router and
# check_antennas cannot see the gate area behind its inputs nor the
# diffusion behind its outputs. Each net into a partition gets a diode
# beside the partition pin, and each gate that a partition drives gets a
# diode beside it.
set block   [ord::get_db_block]
set units   [$block getDefUnits]
set diode   [[ord::get_db] findMaster sg13g2_antennanp]
set created 0

proc add_diode {block master net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "ssim_part"} continue
  set box [$part getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]

  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the partition's port edge
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set x [expr {$x > $middle ? [$box xMax] + $units : [$box xMin] - 3 * $units}]
      add_diode $block $diode $net $x $y "antenna_[$part getName]_$created"
      incr created
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        if {[[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] x y
        add_diode $block $diode $net $x $y "antenna_[$part getName]_$created"
        incr created
      }
    }
  }
}
puts "Partition antenna diodes: $created"

global_connect
detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
check_placement -verbose

source $::env(FLOW_COMMON_DIR)/global_route_layers.tcl
