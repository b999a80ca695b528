# ============================================================
# flow_checks.tcl
# Constraint, macro and supply checks after global placement
# ============================================================

# Sourced by ORFS after global placement (POST_GLOBAL_PLACE_TCL) with the
# design and its SDC loaded. Every check runs; any failure stops the
# flow with an error.

set failures {}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# The flow's own SDC is rewritten at each stage and keeps only what
# matched. Read the committed SDC again and take any warning (an object
# that is not found, above all) or error as a failure.
utl::redirectStringBegin
set code [catch {read_sdc $::env(FLOW_CHECK_SDC)} message]
set sdc_log [utl::redirectStringEnd]
if {$code} {
  lappend failures "sdc: $::env(FLOW_CHECK_SDC) stops with: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    lappend failures "sdc: $line"
  }
}

# Scan data and enable pins stay unconnected until the chains are
# stitched: an endpoint without a net has no path and is left out.
set timing [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $timing {
  set title [lindex $problem 0]
  set objects [lrange $problem 1 end]
  if {[string match "*unconstrained endpoint*" $title]} {
    set objects [lmap name $objects {
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL" || [$pin net] eq "NULL"} continue
      set name
    }]
    if {[llength $objects] == 0} continue
    set title "[llength $objects] unconstrained endpoints"
  }
  lappend failures "timing: $title: [lrange $objects 0 9]"
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name at ($x $y) is off the [expr {double($grid) / $dbu}] um grid"
  }

  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set with [$other getBBox]
    if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] &&
        [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }

  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$box xMin] < [$span xMax] && [$span xMin] < [$box xMax] &&
        [$box yMin] < [$span yMax] && [$span yMin] < [$box yMax]} {
      lappend failures "macro: $name lies over row [$row getName]"
      break
    }
  }
}

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
# Every supply pin on a supply net, then each net's grid connected from
# its pins. The port buffers that placement added join their supplies by
# the stored rules first. Cells are not legal yet, so the grid check
# leaves their rail contacts to detailed placement.
global_connect

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  utl::redirectStringBegin
  set code [catch {check_power_grid -net [$net getName] -floorplanning} message]
  set grid_log [utl::redirectStringEnd]
  if {$code} {
    set unconnected [regexp -all {PSM-0038} $grid_log]
    lappend failures "supply: [$net getName] fails check_power_grid ($message, $unconnected unconnected shapes)"
  }
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
foreach failure $failures {
  puts "flow_checks: $failure"
}
if {[llength $failures]} {
  utl::error FLW 910 "flow_checks: [llength $failures] failures after global placement"
}
puts "flow_checks: constraints, macros and supplies pass"
