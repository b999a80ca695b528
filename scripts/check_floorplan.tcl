# ============================================================
# check_floorplan.tcl
# Partition floorplan and scan targets on the placed design
# ============================================================

# Run in openroad through ORFS ('make run RUN_SCRIPT=...'), which sets the
# flow's variables. CHECK_DB (default 3_place.odb) is the placed design;
# CHECK_FLOORPLAN_DB (default 2_floorplan.odb) gives the start
# utilization, before placement adds buffers.

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set placed_db    [setting CHECK_DB $::env(RESULTS_DIR)/3_place.odb]
set floorplan_db [setting CHECK_FLOORPLAN_DB $::env(RESULTS_DIR)/2_floorplan.odb]
set target       [setting CHECK_UTILIZATION 52.0]
set tolerance    [setting CHECK_UTILIZATION_TOLERANCE 1.0]
set halo         $::env(PART_MACRO_HALO)
set exempt       [setting SCAN_EXEMPT_INSTANCES {}]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]

# ------------------------------------------------------------
# Start utilization
# ------------------------------------------------------------
# Standard-cell area over the core area outside the banks, on the
# floorplan with scan flops in
proc start_utilization {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set fp_block [[$db getChip] getBlock]
  set fp_core  [$fp_block getCoreArea]
  set cells 0.0
  set macros 0.0
  foreach inst [$fp_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  set free [expr {double([$fp_core dx]) * [$fp_core dy] - $macros}]
  set result [list [expr {100.0 * $cells / $free}] \
    [expr {$cells / $::dbu / $::dbu}] [expr {$macros / $::dbu / $::dbu}] \
    [expr {double([$fp_core dx]) / $::dbu}]]
  odb::dbDatabase_destroy $db
  return $result
}

lassign [start_utilization $floorplan_db] utilization cell_area macro_area core_width
puts [format "Start utilization %.2f%% (cells %.0f um2, banks %.0f um2)" \
  $utilization $cell_area $macro_area]
if {abs($utilization - $target) > $tolerance} {
  # Core height that would give the target, at this core width
  set height [expr {($cell_area / ($target / 100.0) + $macro_area) / $core_width}]
  fail [format "utilization %.2f%% is not within %.1f of %.1f%%: a core %.2f um high would give it" \
    $utilization $tolerance $target $height]
}

# ------------------------------------------------------------
# Banks
# ------------------------------------------------------------
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set expected {{west north R0} {west south MX} {east north R0} {east south MX}}

if {[llength $banks] != 4} {
  fail "[llength $banks] banks, not four"
}
foreach inst $banks place $expected {
  if {$inst eq ""} break
  lassign $place side edge orient
  set box [$inst getBBox]
  set at_x [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x ? "west" : "east"}]
  set at_y [expr {([$box yMin] + [$box yMax]) / 2 < $middle_y ? "south" : "north"}]
  if {$at_x ne $side || $at_y ne $edge} {
    fail "[$inst getName] lies $at_y $at_x, not $edge $side"
  }
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], not $orient"
  }
}

# Keep-outs: no row within the halo of a bank
set reach [expr {round($halo * $dbu) - 1}]
foreach inst $banks {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keep_out]} {
      fail "row [$row getName] lies within the $halo um halo of [$inst getName]"
      break
    }
  }
}

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------
# Signal ports on the east edge, within the band between the banks
set band_low  [$core yMin]
set band_high [$core yMax]
foreach inst $banks {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle_y} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne "TopMetal1"} {
          fail "supply pin $name on [$layer getName], not TopMetal1"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $max_layer} {
        fail "port $name on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
      }
      if {[$box xMax] != [$die xMax]} {
        fail "port $name is not on the east edge"
      } elseif {[$box yMin] < $band_low || [$box yMax] > $band_high} {
        fail "port $name at y [microns [$box yMin]] is outside the band [microns $band_low] to [microns $band_high]"
      }
    }
  }
  if {!$supply && [llength [$bterm getBPins]] == 0} {
    fail "port $name is not placed"
  }
}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "signals route up to $::env(MAX_ROUTING_LAYER), not Metal5"
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid eq "NULL"} {
    fail "$name has no tracks"
    continue
  }
  foreach {axis pitch} {X 0.48 Y 0.42} {
    set lines [$grid getGrid$axis]
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    if {$step != round($pitch * $dbu)} {
      fail "$name tracks in $axis step [microns $step] um, not $pitch"
    }
  }
}

# ------------------------------------------------------------
# Scan flops and clock gates
# ------------------------------------------------------------
set scan 0
set plain {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_slgcp_1" || [$master getType] eq "BLOCK"} continue
  if {[$master findMTerm SCE] ne "NULL"} {
    incr scan
  } elseif {![llength [lsearch -all -inline -glob $exempt [$inst getName]]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
set gates [llength [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
puts "Scan flops $scan, plain flops [llength $plain], clock gates $gates"
if {[llength $plain]} {
  fail "[llength $plain] flops without scan: [lrange $plain 0 4]"
}
if {$scan == 0} {
  fail "no scan flops"
}

set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized [regexp -all {\msg13g2_slgcp_1\M} [read $netlist]]
close $netlist
if {$gates != $synthesized} {
  fail "$gates clock gates placed, $synthesized in the synthesized netlist"
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: floorplan, ports, layers and scan pass"
