# ============================================================
# eco_area.tcl
# Buffer downsizing on the repaired top, and its restoration
# ============================================================

# Two steps of the eco variant, each in a session of its own and each on
# sign-off's extraction of its input (ECO_PARASITICS):
#
# * ECO_AREA_STEP=downsize reads eco.tcl's output (6_0_eco.odb), swaps
#   each data-path buffer one size down where its paths keep their slack,
#   reroutes the nets of the swapped buffers, and writes 6_0_eco_area.odb
#   with the list of swapped buffers (6_0_eco_area.swaps).
# * ECO_AREA_STEP=restore reads that output, gives the swapped buffers
#   on the paths that the rerouting left under restore_setup their sizes
#   back, sizes up cells on paths still short (size_worst_paths), reroutes
#   the nets, and writes 6_1_fill.odb, from which ORFS's 6_report and gds
#   steps finish as usual.
#
# The rerouting moves slack: on the tile-port repair's top, paths that
# read at least +0.05 ns before the downsizing's route read -0.055 ns at
# sign-off after it, on u_lane1's fanout buffers.
#
# Neither step uses the flow's own extraction or runs inside eco.tcl's
# session: in eco.tcl's second round, after the resizer had stopped on
# RSZ-0074, the downsizing left 1,847 nets to reroute and the session
# crashed (signal 11) in global_route -end_incremental, and after the
# flow's extraction detailed routing stopped on DRT-1010 (see
# extract_routing in eco_procs.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/eco_procs.tcl

set step $::env(ECO_AREA_STEP)
if {$step eq "downsize"} {
  set input  6_0_eco
  set output 6_0_eco_area
} elseif {$step eq "restore"} {
  set input  6_0_eco_area
  set output 6_1_fill
} else {
  error "ECO: unknown ECO_AREA_STEP $step"
}
load_design $input.odb $input.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_CHECK_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Slack that a downsized buffer's paths keep at sign-off's extraction,
# with the rerouting of its nets still to come; the hold floor of the
# paths through its driver; and the slack to which the restoration
# brings the paths back
set downsize_setup 0.05
set hold_floor     0.02
set restore_setup  0.03

# ============================================================
# Slack of pins and paths
# ============================================================

# The checks read the slack of pins and paths (path_worst_ns), since the
# incremental worst slack of a session can keep a stale required time
# after a swap: on the tile-port repair's top it read -5.11 ns at a scan
# input whose path had +7.53 ns.
proc pin_slack {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  if {$slack eq ""} {
    return 1e30
  }
  return $slack
}

proc report_paths {label} {
  puts [format "ECO %s, worst paths: setup %.3f ns (slow), hold %.3f ns (fast)" \
    $label [path_worst_ns max] [path_worst_ns min]]
}

# ============================================================
# Downsizing
# ============================================================

# Nets whose paths cross a partition's pins: the nets that reach a
# partition input through combinational cells, and the nets that a
# partition output reaches through them. The top times those paths with
# the partition's abstract views, and flat timing reads them otherwise:
# with their buffers downsized, sign-off of the top passed while flat
# timing read -0.392 ns on scan_out[7] from u_part3 and -0.045 ns on the
# core reset to u_part2's read clock gate.
proc partition_nets {} {
  set block [ord::get_db_block]
  set inward {}
  set outward {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ssim_part"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        lappend inward $net
      } elseif {[$iterm isOutputSignal]} {
        lappend outward $net
      }
    }
  }
  set marked {}
  # Backward from the partition inputs
  while {[llength $inward]} {
    set net [lindex $inward end]
    set inward [lrange $inward 0 end-1]
    if {[dict exists $marked [$net getName]]} continue
    dict set marked [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inward [$input getNet]
        }
      }
    }
  }
  # Forward from the partition outputs
  set seen {}
  while {[llength $outward]} {
    set net [lindex $outward end]
    set outward [lrange $outward 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    dict set marked [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outward [$output getNet]
        }
      }
    }
  }
  return $marked
}


# The repairs leave buffers larger than their paths need. Each data-path
# buffer (sg13g2_buf_2 and up, largest first) is swapped one size down
# and kept only if the worst setup path through its output keeps
# min_setup ns, the worst hold path through its driver keeps hold_floor
# ns, and no slew or capacitance limit breaks. Paths through the output
# are the only ones that slow down; the driver sees less load. Buffers on
# nets that cross a partition's pins are left as they are. Returns the
# kept swaps as a dict of instance name to original master.
proc downsize_buffers {min_setup hold_floor} {
  set block [ord::get_db_block]
  set crossing [partition_nets]
  puts "ECO nets crossing a partition's pins, their buffers left as they are: [dict size $crossing]"
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size < 2} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} ||
        [string match spare_* [$inst getName]]} continue
    set out [$inst findITerm X]
    set in  [$inst findITerm A]
    if {[$out getNet] eq "NULL" || [$in getNet] eq "NULL" ||
        [[$out getNet] getSigType] eq "CLOCK" ||
        [dict exists $crossing [[$out getNet] getName]] ||
        [dict exists $crossing [[$in getNet] getName]]} continue
    set in_pin [get_pins -quiet "[$inst getName]/A"]
    if {$in_pin eq "" || [llength [get_property $in_pin clocks]]} continue
    # The driver of the input net
    set driver ""
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $in_pin]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} continue
    lappend candidates [list $size $inst $driver]
  }
  set swaps {}
  set tried 0
  set saved 0.0
  set start [clock seconds]
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate size inst driver
    set master [$inst getMaster]
    set smaller [[ord::get_db] findMaster sg13g2_buf_[expr {$size / 2}]]
    if {$smaller eq "NULL"} continue
    incr tried
    set cell [get_cells [$inst getName]]
    replace_cell $cell [$smaller getName]
    set out_pin [get_pins "[$inst getName]/X"]
    if {[pin_slack $out_pin max] >= $min_setup && [pin_slack $driver min] >= $hold_floor &&
        [sta::max_slew_violation_count] <= $slews &&
        [sta::max_capacitance_violation_count] <= $caps} {
      dict set swaps [$inst getName] [$master getName]
      set saved [expr {$saved + ([$master getWidth] - [$smaller getWidth]) * [$master getHeight] / 1e6}]
    } else {
      replace_cell $cell [$master getName]
    }
  }
  puts [format "ECO buffers downsized: %d of %d tried, %.0f um2 saved, %d s" \
    [dict size $swaps] $tried $saved [expr {[clock seconds] - $start}]]
  return $swaps
}

# ============================================================
# Restoration
# ============================================================

# Each path under min_setup gets back the original size of every swapped
# buffer on its nets (driving or loading them), pass by pass until no
# path is under min_setup or none of its buffers is left to restore.
proc restore_sizes {swaps min_setup} {
  set block [ord::get_db_block]
  set restored 0
  set gained 0.0
  for {set pass 0} {$pass < 20} {incr pass} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -slack_max $min_setup \
      -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} break
    set names {}
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_nets -of_objects $pin} net]} continue
        foreach other [get_pins -quiet -of_objects $net] {
          if {[catch {get_full_name [get_cells -of_objects $other]} name]} continue
          if {[dict exists $swaps $name]} {
            dict set names $name 1
          }
        }
      }
    }
    if {![dict size $names]} break
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      set original [[ord::get_db] findMaster [dict get $swaps $name]]
      set gained [expr {$gained + ([$original getWidth] - [[$inst getMaster] getWidth]) * [$original getHeight] / 1e6}]
      replace_cell [get_cells $name] [$original getName]
      dict unset swaps $name
      incr restored
    }
    puts [format "ECO restore pass %d: %d paths under %.3f ns, %d buffers restored" \
      $pass [llength $ends] $min_setup [dict size $names]]
  }
  puts [format "ECO buffers restored: %d, %.0f um2" $restored $gained]
  return $swaps
}

# ============================================================
# Step
# ============================================================

eco_report "$step before"
report_paths "$step before"

# The global routes come from the guides stored with the nets; the
# incremental route keeps those of the rerouted nets up to date.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON_DIR)/global_route_layers.tcl
global_route -congestion_iterations 30 -allow_congestion
read_parasitics

set before [record_masters]
global_route -start_incremental
if {$step eq "downsize"} {
  set swaps [downsize_buffers $downsize_setup $hold_floor]
} else {
  set file [open $::env(RESULTS_DIR)/6_0_eco_area.swaps]
  set swaps [read $file]
  close $file
  set swaps [restore_sizes $swaps $restore_setup]
  # Paths still short hold no swapped buffer: their slack moved with the
  # rerouting of nets beside them
  size_worst_paths $restore_setup path_worst_ns
}
report_paths "$step, before routing"
set changed [legalise_changed $before]
global_route -end_incremental
if {$changed} {
  route_changed
}

if {$step eq "downsize"} {
  set file [open $::env(RESULTS_DIR)/6_0_eco_area.swaps w]
  puts $file $swaps
  close $file
}
finish_eco $::env(RESULTS_DIR)/$output.odb
file copy -force $::env(RESULTS_DIR)/$input.sdc $::env(RESULTS_DIR)/$output.sdc
