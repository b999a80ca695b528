# ============================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================

# Sourced after global placement without ports (POST_GLOBAL_PLACE_SKIP_IO_TCL).
# Chain k runs scan_in[k] -> flops -> scan_out[k]. The flops are split
# by height into SCAN_CHAINS bands of equal count, north first, as the
# ports are ordered on the east edge. Each band is split again into an
# outer and an inner strip: the chain runs west along the outer strip
# and back east along the inner one, so that both of its ends lie near
# the ports. All flops are on clk_core or a gate of it, so no chain
# needs a lockup latch.

set block    [ord::get_db_block]
set chains   $::env(SCAN_CHAINS)
set scan_en  [$block findNet scan_en]
set buffer   [[ord::get_db] findMaster sg13g2_buf_1]

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < 2 * $chains} {
  utl::error FLW 920 "scan_stitch: $total scan flops for $chains chains"
}

set flops [lsort -integer -decreasing -index 2 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set band  [lrange $flops $first $last]

  # Outer strip westward, inner strip eastward
  set half  [expr {[llength $band] / 2}]
  set outer [lrange $band 0 [expr {$half - 1}]]
  set inner [lrange $band $half end]
  if {$chain >= $chains / 2} {
    lassign [list $inner $outer] outer inner
  }
  set order [concat [lsort -integer -decreasing -index 1 $outer] \
    [lsort -integer -increasing -index 1 $inner]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The RTL ties scan_out low: a buffer from the last flop takes the
  # tie cell's place.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set tail [lindex $order end 0]
  set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$drive findITerm A] connect $previous
  [$drive findITerm X] connect $port_net
  $drive setLocation {*}[$tail getLocation]
  $drive setPlacementStatus PLACED

  puts "Scan chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}

global_connect

# Every chain traced back from its output
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net [[[[$port_net getFirstOutput] getInst] findITerm A] getNet]
  set length 0
  while {$net ne $start} {
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $length > $total} {
      utl::error FLW 921 "scan_stitch: chain $chain reaches [$inst getName], not a scan flop"
    }
    incr length
    set net [[$inst findITerm SCD] getNet]
  }
  puts "Scan chain $chain traced: $length flops"
}
