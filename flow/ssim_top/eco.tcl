# ============================================================
# eco.tcl
# Last-violation ECO on the routed top
# ============================================================

# Reads the finished database of the variant ECO_FROM and sign-off's
# parasitics of it (ECO_PARASITICS), repairs only what fails there,
# reroutes the touched nets and writes 6_0_eco.odb of the eco variant.
# Two rounds run in one session, the second against the flow's own
# extraction of the first round's routing. With nothing failing the database passes through
# unchanged. eco_area.tcl then takes back the buffer sizes that the paths
# do not need.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/eco_procs.tcl
load_design ../$::env(ECO_FROM)/6_final.odb ../$::env(ECO_FROM)/6_final.sdc

set ::clock_tree_built 1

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

eco_report before

# global_route on a routed database takes each net's global route from
# the guides stored with it, with the flow's layer settings. The rounds
# estimate the nets that their repairs edit from the global router's
# routes of this session, which the incremental routes keep up to date.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON_DIR)/global_route_layers.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
read_parasitics

# ============================================================
# Rounds
# ============================================================

set rounds 2
for {set round 1} {$round <= $rounds} {incr round} {
  # Nets whose global route misses a pin are left as they are: the
  # resizer cannot build their trees (RSZ-0074). After the first round's
  # legalisation such routes remain on nets whose cells moved, such as
  # u_lane1/net1315 of the tile-port repair's top.
  if {$round > 1} {
    utl::redirectStringBegin
    estimate_parasitics -global_routing
    set output [utl::redirectStringEnd]
    set unrouted {}
    foreach {line name} [regexp -all -inline -line {EST-0026\] Missing route to pin \S+ in net (.+)\.$} $output] {
      dict set unrouted $name 1
    }
    foreach name [dict keys $unrouted] {
      set net [get_nets $name]
      set_dont_touch $net
      foreach pin [get_pins -of_objects $net] {
        set_dont_touch [get_cells -of_objects $pin]
      }
    }
    set held [dict keys $unrouted]
    puts "ECO nets without a complete global route, left as they are: [dict size $unrouted]"
    extract_routing
  }
  eco_report "round $round before"

  # Instances and masters before the edits
  set before [record_masters]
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
  # The second round sizes and clones only: the buffering moves build
  # trees from the global routes even of untouchable nets, and stop on a
  # route that misses a pin (RSZ-0074). Should the sizing stop there too,
  # the edits made until then are kept and routed.
  if {[worst_ns max] < $setup_margin} {
    if {$round == 1} {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    } elseif {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering} message]} {
      if {$message ne "RSZ-0074"} {
        error $message
      }
      eco_report "round $round after the resizer stopped on RSZ-0074"
      size_worst_paths $setup_margin
    }
  }
  if {[worst_ns min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }

  # The held nets and cells are released, since global_connect skips
  # cells that are marked do not touch
  if {$round > 1} {
    foreach name $held {
      set net [get_nets $name]
      unset_dont_touch $net
      foreach pin [get_pins -of_objects $net] {
        unset_dont_touch [get_cells -of_objects $pin]
      }
    }
  }

  set changed [legalise_changed $before]
  global_route -end_incremental
  if {$changed} {
    route_changed
  }
}

# ============================================================
# Write
# ============================================================

# eco_area.tcl reads this database
finish_eco $::env(RESULTS_DIR)/6_0_eco.odb
file copy -force $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_0_eco.sdc
