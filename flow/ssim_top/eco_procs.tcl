# ============================================================
# eco_procs.tcl
# Procedures of the top's ECO scripts
# ============================================================

# Sourced by eco.tcl (the repair rounds) and eco_area.tcl (downsizing and
# its restoration).
# Hook scripts run inside a procedure, so shared state is global.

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

proc worst_ns {min_max} {
  expr {[sta::worst_slack_cmd $min_max] * 1e9}
}

proc eco_report {label} {
  puts [format "ECO %s: setup %.3f ns (slow), hold %.3f ns (fast), capacitance violations %d, slew violations %d" \
    $label [worst_ns max] [worst_ns min] \
    [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]
}

# eco.tcl's second round reads an extraction of the routing so far,
# made as sign-off's extraction of the base was made: its rules file and
# cut resistances are read from sign-off's script beside ECO_PARASITICS,
# and its corner scales from the C_UNIT of sign-off's SPEF files. The
# flow's own extraction read the routed base 0.41 ns better than
# sign-off. A database read again from disk cannot serve that round: its
# guides are the routed base's, since the incremental route does not
# store its routes, and the resizer stops on nets whose guides miss a
# moved pin (RSZ-0074). After this extraction the detailed router cannot
# read the wires of some nets at off-grid pins (DRT-1010, non-orthogonal
# wire) where it routes near them: the second round's few nets routed,
# but a route of 1,862 nets in the same session stopped on 14 such wires.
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

# ============================================================
# Instances before an edit
# ============================================================

proc record_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# ============================================================
# Legalisation of the new and resized cells
# ============================================================

# Unchanged cells are locked, so that only new and resized cells move and
# only their nets lose their wires. Returns the number of changed cells.
proc legalise_changed {before} {
  set block [ord::get_db_block]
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
  return [llength $changed]
}

# Detailed routing of the nets without wires, with antenna repair
proc route_changed {} {
  set route_args [list -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt]
  detailed_route {*}$route_args
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
}

# ============================================================
# Spares, fill and write
# ============================================================

proc finish_eco {odb} {
  # ============================================================
  # Spares
  # ============================================================

  # The router's antenna repair leaves a spare beside one of its diodes
  # PLACED, though it does not move it. Spares stay FIRM for later
  # metal-only changes.
  set refixed 0
  foreach inst [[ord::get_db_block] getInsts] {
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

  orfs_write_db $odb
}

# Worst slack from the paths themselves, not the incremental worst slack
proc path_worst_ns {min_max} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# ============================================================
# Sizing of the worst paths
# ============================================================

# Where the resizer stops (eco.tcl) or the restored sizes do not suffice
# (eco_area.tcl), the cells on the worst path are sized up one at a time,
# each kept only if the worst setup slack, as the procedure measure reads
# it, rises. The swap is made in the database, so the nets keep the
# extracted parasitics.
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

proc size_worst_paths {target {measure worst_ns}} {
  set block [ord::get_db_block]
  set sized 0
  for {set pass 0} {$pass < 60 && [$measure max] < $target} {incr pass} {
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
      set slack [$measure max]
      set original [$inst getMaster]
      foreach master [larger_masters $original] {
        $inst swapMaster $master
        if {[$measure max] > $slack + 0.0005} {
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
