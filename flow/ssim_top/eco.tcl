# ============================================================
# eco.tcl
# Last-violation ECO on the routed top
# ============================================================

# Reads the finished database of the variant ECO_FROM and sign-off's parasitics
# of it (ECO_PARASITICS), repairs only what fails there, reroutes the
# touched nets and writes 6_1_fill.odb of the eco variant, from which
# ORFS's 6_report and gds steps finish as usual. With nothing failing the
# database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_FROM)/6_final.odb ../$::env(ECO_FROM)/6_final.sdc

set ::clock_tree_built 1

# The port budgets count from the port registers' mean clock arrival
# (at_mean_arrival), which the SDC evaluates when it is read: it is read
# again once sign-off's parasitics are in. Read before them, the port
# paths started from the flow's estimated arrival, and the ECO read
# release 2.0's worst path 0.07 ns better than sign-off.
proc read_parasitics {} {
  read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
  read_sdc $::env(FLOW_CHECK_SDC)
  set_propagated_clock [all_clocks]
}
read_sdc $::env(FLOW_CHECK_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set block [ord::get_db_block]

# The repair reads sign-off's parasitics of the layout before the edits,
# and its own estimates of the nets it touches. On release 2.0's top a
# margin of 0.03 ns left an input path to a clock gate 0.031 ns short at
# sign-off, behind a gate it had not sized.
set setup_margin 0.10
set hold_margin  0.02

proc worst_ns {min_max} {
  expr {[sta::worst_slack_cmd $min_max] * 1e9}
}

proc eco_report {label} {
  puts [format "ECO %s: setup %.3f ns (slow), hold %.3f ns (fast), capacitance violations %d, slew violations %d" \
    $label [worst_ns max] [worst_ns min] \
    [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]
}

eco_report before

# Instances and masters before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# global_route on a routed database takes each net's global route from
# the guides stored with it, with the flow's layer settings, and the
# incremental session below estimates the nets that the repair edits
# from those routes
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON_DIR)/global_route_layers.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
read_parasitics
eco_report "with the global routes"
global_route -start_incremental

# ============================================================
# Capacitance at macro outputs
# ============================================================

# The resizer leaves nets driven by a macro alone. A macro output over its
# limit gets a buffer at the pin.
with_output_to_variable capacitance_report { report_check_types -max_capacitance -violators }
set pin_buffers 0
foreach line [split $capacitance_report "\n"] {
  if {![regexp {^(\S+/A_DOUT\[[0-9]+\])\s} $line -> name]} continue
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set units [$block getDefUnits]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {[$box yMax] / double($units) + 22.0}]] \
    -buffer_name eco_pin -net_name eco_pin
  incr pin_buffers
}
puts "ECO macro output buffers: $pin_buffers"

# ============================================================
# Electrical and timing repair
# ============================================================

if {[sta::max_capacitance_violation_count] > 0 || [sta::max_slew_violation_count] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {[worst_ns max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {[worst_ns min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# ============================================================
# Legalisation of the new and resized cells
# ============================================================

# Unchanged cells are locked, so that only new and resized cells move and
# only their nets lose their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
puts "ECO new or resized cells: [llength $changed]"

if {[llength $changed]} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets rerouted: [dict size $touched]"
}

global_route -end_incremental

# The incremental route does not store the routes it made, so the guides
# of the rerouted nets would still miss the pins of moved cells: the
# detailed router would route them without a usable guide, and a second
# round would stop on them (RSZ-0074). Every net's guides are written
# again from the global router.
set guide_file $::env(RESULTS_DIR)/6_0_eco.guide
write_guides $guide_file
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $guide_file

if {[llength $changed]} {
  set route_args [list -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
}

# ============================================================
# Spares
# ============================================================

# The router's antenna repair leaves a spare beside one of its diodes
# PLACED, though it does not move it. Spares stay FIRM for later
# metal-only changes.
set refixed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr refixed
  }
}
puts "ECO spares fixed again: $refixed"

# ============================================================
# Fill and write
# ============================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
