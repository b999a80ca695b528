# ============================================================
# eco.tcl
# Functional ECO: CONFIG.BEAM_LAST on the routed top
# ============================================================

# Reads the finished database of the variant ECO_FROM (release 1.0's eco)
# and writes 6_1_fill.odb of the current variant. Every existing cell
# keeps its place; only the new cells are legalized and only the nets
# that they touch are rerouted.
source $::env(SCRIPTS_DIR)/load.tcl
# load_count and check_fanout
source [file join [file dirname [info script]] fanout.tcl]
load_design ../$::env(ECO_FROM)/6_final.odb ../$::env(ECO_FROM)/6_final.sdc

set block [ord::get_db_block]
set units [$block getDefUnits]

# ============================================================
# Queries
# ============================================================

# Database names escape the brackets of bus bits
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    utl::error ECO 2 "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error ECO 3 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# A new cell, placed at a neighbour's origin with an offset in um, and
# connected pin by pin
set new_cells {}
proc add_cell {master name neighbour dx dy connections} {
  global block units new_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error ECO 4 "could not create $name"
  }
  lassign [$neighbour getLocation] x y
  $inst setLocation [expr {$x + round($dx * $units)}] [expr {$y + round($dy * $units)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    utl::error ECO 5 "could not create net $name"
  }
  return $net
}

# Nets whose pins change lose their wires before routing
set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# Source of a net through buffers
proc buffer_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# The buffered copy of a net nearest to an instance, taken from the D
# pins of registers that load it unchanged
proc nearest_copy {source target registers} {
  lassign [$target getLocation] tx ty
  set best ""
  foreach name $registers {
    set net [pin_net [find_inst $name] D]
    if {[buffer_source $net] ne $source} {
      utl::error ECO 9 "$name/D is not a copy of [$source getName]"
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A neighbour's reset or scan enable net is often full: the new flop takes
# the nearest net of the same buffer tree that still has room
proc spare_copy {net target} {
  global fanout_limit
  set nets [list [buffer_source $net]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  lassign [$target getLocation] tx ty
  set best ""
  foreach candidate $nets {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [load_count $candidate] >= $fanout_limit} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 10 "no net of the tree of [$net getName] has room for another load"
  }
  puts "ECO [$net getName] at the neighbour, [$best getName] for the new flop"
  return $best
}

# Settings registers that store write_data[15:0] as written
set settings16 {u_delay_base u_delay_col u_delay_col2 u_delay_row2 u_delay_height u_beam_base u_beam_row
  u_beam_col u_phase0_base u_phase0_col u_phase0_height u_phase1_base u_phase1_col u_phase1_height}

# A new scan flop goes in its neighbour's chain just ahead of it
proc scan_before {neighbour inst} {
  set scan_net [pin_net $neighbour SCD]
  set q_net [pin_net $inst Q]
  [$neighbour findITerm SCD] disconnect
  [$neighbour findITerm SCD] connect $q_net
  [$inst findITerm SCD] connect $scan_net
  touch $scan_net
  puts "ECO scan: [$inst getName] ahead of [$neighbour getName]"
}

# ============================================================
# Positions before the edit
# ============================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The resizer and the router need the global routes, which a read
# database lacks
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON_DIR)/global_route_layers.tcl
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

# ============================================================
# CONFIG bit 8 and its active copy
# ============================================================

# The written bit sits on the CONFIG register's gated clock, the active
# copy on the leaf of the active-settings tree that clocks scale[3]. The
# written bit drives the active copy about 800 um away and the read-back
# term, 0.32 pF with sign-off's extraction, beyond the 0.30 pF of the
# single-drive flop, so it takes the double drive.
set config_neighbour [find_inst {u_reg_file/u_config.value[6]$_DFF_PN0_}]
set write_bit [nearest_copy [find_net {held_write_data[8]}] $config_neighbour \
  [lmap register $settings16 {string cat "u_reg_file/$register.value\[8\]\$_DFF_PN0_"}]]
puts "ECO write data bit 8: [$write_bit getName]"
set config_q [add_net {u_reg_file/u_config.value[7]}]
set config_flop [add_cell sg13g2_sdfrbpq_2 {u_reg_file/u_config.value[7]$_DFF_PN0_} $config_neighbour 0 3.78 [list \
  D       $write_bit \
  CLK     [pin_net $config_neighbour CLK] \
  RESET_B [spare_copy [pin_net $config_neighbour RESET_B] $config_neighbour] \
  SCE     [spare_copy [pin_net $config_neighbour SCE] $config_neighbour] \
  Q       $config_q]]
scan_before $config_neighbour $config_flop

set active_neighbour [find_inst {u_reg_file/active[262]$_DFF_PN0_}]
set active_clock [pin_net $active_neighbour CLK]
if {[sink_count $active_clock] >= 8} {
  utl::error ECO 6 "[$active_clock getName] has no room for another sink"
}
set beam_last [add_net beam_last]
set active_flop [add_cell sg13g2_sdfrbpq_1 {u_reg_file/active[263]$_DFF_PN0_} $active_neighbour 0 3.78 [list \
  D       $config_q \
  CLK     $active_clock \
  RESET_B [spare_copy [pin_net $active_neighbour RESET_B] $active_neighbour] \
  SCE     [spare_copy [pin_net $active_neighbour SCE] $active_neighbour] \
  Q       $beam_last]]
scan_before $active_neighbour $active_flop

# ============================================================
# CONFIG read-back of bit 8
# ============================================================

# held_address == 0x03, beside the address register
set address_neighbour [find_inst {u_reg_bridge_reg.held_address[1]$_DFF_P_}]
foreach bit {0 1 2 3 4 5 6 7} {
  set address($bit) [find_net "held_address\[$bit\]"]
}
set address_high [add_net eco_address_high_zero]
set address_mid  [add_net eco_address_mid_zero]
set address_hit  [add_net eco_address_hit]
add_cell sg13g2_nor4_1 eco_address_high $address_neighbour 0 3.78 [list \
  A $address(4) B $address(5) C $address(6) D $address(7) Y $address_high]
add_cell sg13g2_nor2_1 eco_address_mid $address_neighbour 0 -3.78 [list \
  A $address(2) B $address(3) Y $address_mid]
add_cell sg13g2_and4_1 eco_address_config $address_neighbour 3 3.78 [list \
  A $address(0) B $address(1) C $address_mid D $address_high X $address_hit]

# The read-data register of the bridge takes the term ahead of its D pin
set read_flop [find_inst {u_reg_bridge_core.core_read_data[8]$_DFF_P_}]
set read_data [pin_net $read_flop D]
set read_term [add_net eco_read_data_8_next]
[$read_flop findITerm D] disconnect
add_cell sg13g2_a21o_1 eco_read_data_8 $read_flop 0 3.78 [list \
  A1 $address_hit A2 $config_q B1 $read_data X $read_term]
[$read_flop findITerm D] connect $read_term

# ============================================================
# echo_last by beam and the burst-end register
# ============================================================

set last_flop [find_inst {u_collector/echo_last$_DFF_PN0_}]
set last_word [pin_net $last_flop D]
set last_q    [pin_net $last_flop Q]

# Burst end: the word-2,047 compare that echo_last took in release 1.0
set burst_end [add_net {u_collector/burst_end}]
set end_flop [add_cell sg13g2_sdfrbpq_1 {u_collector/burst_end$_DFF_PN0_} $last_flop 0 3.78 [list \
  D       $last_word \
  CLK     [pin_net $last_flop CLK] \
  RESET_B [spare_copy [pin_net $last_flop RESET_B] $last_flop] \
  SCE     [spare_copy [pin_net $last_flop SCE] $last_flop] \
  Q       $burst_end]]
scan_before $last_flop $end_flop

# Burst-done reads the burst end in place of echo_last
set done_flop [find_inst {u_collector/burst_done$_DFF_PN0_}]
set done_gate [[[pin_net $done_flop D] getFirstOutput] getInst]
set moved 0
foreach iterm [$done_gate getITerms] {
  if {[$iterm getNet] eq $last_q && [$iterm getIoType] eq "INPUT"} {
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $burst_end
    incr moved
  }
}
if {$moved != 1} {
  utl::error ECO 7 "burst-done gate [$done_gate getName] has $moved echo_last inputs"
}
touch $last_q
puts "ECO burst done: [$done_gate getName] pin $pin now reads [$burst_end getName]"

# Last sample of a beam: output_count[5:0] all ones
for {set bit 0} {$bit < 6} {incr bit} {
  set count($bit) [find_net "u_collector/output_count\[$bit\]"]
}
set sample_low  [add_net eco_sample_low_n]
set sample_high [add_net eco_sample_high_n]
set beam_end    [add_net eco_beam_end_hit]
set last_next   [add_net eco_echo_last_next]
add_cell sg13g2_nand3_1 eco_sample_low $last_flop 0 -3.78 [list \
  A $count(0) B $count(1) C $count(2) Y $sample_low]
add_cell sg13g2_nand3_1 eco_sample_high $last_flop 3 -3.78 [list \
  A $count(3) B $count(4) C $count(5) Y $sample_high]
add_cell sg13g2_nor2_1 eco_beam_end $last_flop 6 -3.78 [list \
  A $sample_low B $sample_high Y $beam_end]
[$last_flop findITerm D] disconnect
add_cell sg13g2_a21o_1 eco_echo_last $last_flop 6 3.78 [list \
  A1 $beam_end A2 $beam_last B1 $last_word X $last_next]
[$last_flop findITerm D] connect $last_next

# ============================================================
# Legalisation of the new cells
# ============================================================

global_connect

# Unchanged cells are locked, so that only the new cells move
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO cell %-40s %-18s at %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}

# Every existing cell must still stand where it stood
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved_cells
  }
}
if {$moved_cells} {
  utl::error ECO 8 "$moved_cells existing cells moved"
}
puts "ECO new cells: [llength $new_cells], existing cells moved: $moved_cells"

# ============================================================
# Routing of the touched nets
# ============================================================

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# No touched net may end over the fanout limit
check_fanout [dict values $touched]
puts "ECO nets rerouted: [dict size $touched]"
puts "ECO nets: [lsort [dict keys $touched]]"

global_route -end_incremental

set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log

# ============================================================
# Fill and write
# ============================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
