# ============================================================
# scan_stitch.tcl
# Top-level scan chains stitched by clock domain
# ============================================================

# Sourced after global placement. The partitions carry chains 0 to 7 on
# their own ports. Chains 8 to 10 take the top's clk_core flops and chain
# 11 its clk_reg flops, so no chain crosses a domain and none needs a
# lockup latch. Each domain's flops are ordered along a serpentine of
# 20 um rows, south to north, and cut into chains of equal length.

set block   [ord::get_db_block]
set units   [$block getDefUnits]
set scan_en [$block findNet scan_en]
set buffer  [[ord::get_db] findMaster sg13g2_buf_1]

set domain_chains [dict create clk_core {8 9 10} clk_reg {11}]
set row_height    [expr {20.0 * $units}]

# Clock root of a pin: through clock gates and buffers up to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan flops by domain
set flops [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue

  # Spare flops stay out of the chains: their scan inputs are tied, so
  # that a metal-only change can take them as plain flops
  if {[string match spare_* [$inst getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    utl::error FLW 930 "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int($y / $row_height)}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $root [list $inst $row $key]
}

dict for {domain chains} $domain_chains {
  # lsort is a merge sort: the second pass keeps the first one's order in a row
  set order [lsort -integer -index 2 [dict get $flops $domain]]
  set order [lsort -integer -index 1 $order]
  set total [llength $order]
  set count [llength $chains]
  if {$total < 2 * $count} {
    utl::error FLW 931 "scan_stitch: $total scan flops on $domain for $count chains"
  }

  foreach chain $chains {
    set index [lsearch $chains $chain]
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set links [lmap entry [lrange $order $first $last] { lindex $entry 0 }]

    # A chain ending on a synchronizer's first stage would let the tester
    # sample a flop that resolves metastability: move it one place up.
    set end [expr {[llength $links] - 1}]
    while {$end > 0 && [string match *first_stage* [[lindex $links $end] getName]]} {
      set links [lreplace $links [expr {$end - 1}] $end [lindex $links $end] [lindex $links [expr {$end - 1}]]]
      incr end -1
    }
    if {[string match *first_stage* [[lindex $links end] getName]]} {
      utl::error FLW 932 "scan_stitch: chain $chain ends on [[lindex $links end] getName]"
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $links {
      [$inst findITerm SCE] connect $scan_en
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous
      }
    }

    # The RTL ties scan_out low: a buffer from the last flop takes the
    # tie's driver's place
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set tail [lindex $links end]
    set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$drive findITerm A] connect $previous
    [$drive findITerm X] connect $port_net
    $drive setLocation {*}[$tail getLocation]
    $drive setPlacementStatus PLACED

    puts "Scan chain $chain: [llength $links] flops on $domain, scan_in\[$chain\] to scan_out\[$chain\], last [[lindex $links end] getName]"
  }
}
