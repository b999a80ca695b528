# ============================================================
# eco.tcl
# Last-violation ECO on the routed top
# ============================================================

# Reads the finished database of the variant ECO_FROM and sign-off's
# parasitics of it (ECO_PARASITICS), repairs only what fails there,
# reroutes the touched nets and writes 6_1_fill.odb of the eco variant,
# from which ORFS's 6_report and gds steps finish as usual. Two rounds
# run in one session, the second against the flow's own extraction of the
# first round's routing. With nothing failing the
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

# A later round reads an extraction of the routing so far, made as
# sign-off's extraction of the base was made: its rules file and cut
# resistances are read from sign-off's script beside ECO_PARASITICS, and
# its corner scales from the C_UNIT of sign-off's SPEF files. The flow's
# own extraction read the routed base 0.41 ns better than sign-off. A
# database read again from disk cannot serve the round: its guides are
# the routed base's, since the incremental route does not store its
# routes, and the resizer stops on nets whose guides miss a moved pin
# (RSZ-0074).
proc extract_routing {} {
  set script [open $::env(ECO_PARASITICS)/slow_1p08V_125C.tcl]
  set text [read $script]
  close $script
  if {![regexp {set ::so::rules "([^"]+)"} $text -> rules] ||
      ![regexp {set ::so::cuts \[list ([^\]]+)\]} $text -> cuts]} {
    error "ECO: no rules or cut resistances in sign-off's extraction script"
  }
  set tech [ord::get_db_tech]
  set kept {}
  foreach {layer ohms} [string map {\" ""} $cuts] {
    set cut [$tech findLayer $layer]
    lappend kept $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  set spef $::env(RESULTS_DIR)/6_0_eco_round.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach {cut ohms} $kept {
    $cut setResistance $ohms
  }

  # Sign-off scales each corner's capacitance by its SPEF's C_UNIT
  set file [open $spef]
  set extracted [read $file]
  close $file
  foreach corner {slow_1p08V_125C fast_1p32V_m40C} name {slow fast} {
    set file [open $::env(ECO_PARASITICS)/$corner.spef]
    set header [read $file 2000]
    close $file
    if {![regexp -line {^\*C_UNIT .*$} $header unit]} {
      error "ECO: no C_UNIT in sign-off's $corner.spef"
    }
    set file [open $spef.$name w]
    puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $extracted $unit]
    close $file
    read_spef -corner $name $spef.$name
  }
  read_sdc $::env(FLOW_CHECK_SDC)
  set_propagated_clock [all_clocks]
}

# Where the resizer stops, the cells on the worst path are sized up one
# at a time, each kept only if the worst setup slack rises. The swap is
# made in the database, so the nets keep the extracted parasitics.
proc larger_masters {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> base size]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${base}_(\\d+)\$" [$candidate getName] -> other] && $other > $size} {
        lappend found [list $other $candidate]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc size_worst_paths {target} {
  set block [ord::get_db_block]
  set sized 0
  for {set pass 0} {$pass < 60 && [worst_ns max] < $target} {incr pass} {
    set improved 0
    # Cell names first: a swap invalidates the path's points
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set names {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || [get_property $pin direction] ne "output"} continue
      lappend names [get_full_name $cell]
    }
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] ||
          [[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
      set slack [worst_ns max]
      set original [$inst getMaster]
      foreach master [larger_masters $original] {
        $inst swapMaster $master
        if {[worst_ns max] > $slack + 0.0005} {
          set improved 1
          incr sized
          break
        }
        $inst swapMaster $original
      }
      if {$improved} break
    }
    if {!$improved} break
  }
  puts "ECO cells sized up on the worst paths: $sized"
}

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
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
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

  if {[llength $changed]} {
    set route_args [list -droute_end_iter 64 -verbose 1 \
      -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt]
    detailed_route {*}$route_args
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
      repair_antennas
      detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
  }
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
