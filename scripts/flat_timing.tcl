# ============================================================
# flat_timing.tcl
# Flat timing of the top with its partitions' netlists
# ============================================================

# Sourced in OpenSTA by the session file that flat_timing.sh writes for
# each mode and corner.

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc summary {args} {
  puts $::summary_file [join $args \t]
}

proc ns {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.3f $value]
  }
  return $value
}

set summary_file [open summary.tsv w]
summary mode   $mode
summary corner $corner

# ============================================================
# Libraries and netlists
# ============================================================

foreach file [concat $liberty_files $netlists $sdc_files $spef] {
  if {![file readable $file]} {
    error "missing file: $file"
  }
}
if {[llength $partitions] && ![file readable $partition_spef]} {
  error "missing file: $partition_spef"
}

foreach file $liberty_files {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design -no_black_boxes $design

foreach name $partitions {
  set instance [get_cells -quiet $name]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    error "$name is not a linked instance with its netlist"
  }
}
set leaf_cells [llength [sta::network_leaf_instances]]
summary cells $leaf_cells
puts "linked $design: $leaf_cells cells, partitions: $partitions"

# ============================================================
# Parasitics and constraints
# ============================================================

# The top's SPEF goes first: a partition's port nets join the top net
# that its SPEF read began. A second read would add the partitions' inner
# nets twice, so the parasitics are read once, before the SDC; the SDCs
# set every driver and load before their first arrival query, which
# reduces each net's model for good.
#
# The final netlists leave out the antenna diodes that the layout holds
# (ANTENNA_* from the router, antenna_u_part* beside the partition pins).
# The SPEF still names them, and each missing diode can cut at most one
# net's RC tree; any other name that the netlist lacks is a mismatch.
set missing_diodes 0

proc read_parasitics {args} {
  sta::redirect_string_begin
  read_spef {*}$args
  set text [sta::redirect_string_end]
  set diodes {}
  set mismatches {}
  foreach line [split $text \n] {
    if {[regexp -nocase {instance (antenna_\w*):\w+ not found} $line -> diode]} {
      dict set diodes $diode 1
    } elseif {[regexp {^Warning} $line] && ![regexp -nocase {antenna_\w*} $line]} {
      lappend mismatches $line
    }
  }
  if {[llength $mismatches]} {
    fail "spef: [llength $mismatches] warnings reading [lindex $args end], first: [lindex $mismatches 0]"
  }
  incr ::missing_diodes [dict size $diodes]
}

read_parasitics $spef
foreach name $partitions {
  read_parasitics -path $name $partition_spef
}
summary missing_diodes $missing_diodes

# The SDC asks for the mean clock arrival at the registers, which is
# measured on the propagated tree once clock_tree_built is set.
set ::clock_tree_built 1
set here [pwd]
cd $root
foreach file $sdc_files {
  sta::redirect_string_begin
  set code [catch {source $file} message]
  set sdc_log [sta::redirect_string_end]
  puts -nonewline $sdc_log
  if {$code} {
    error "$file: $message"
  }
  foreach line [split $sdc_log \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "sdc: $line"
    }
  }
}
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# What-if margin: a late derate given on the command line replaces the SDC's
if {$late_derate ne ""} {
  set_timing_derate -late $late_derate -cell_delay
  set_timing_derate -late $late_derate -net_delay
  summary late_derate $late_derate
}

# ============================================================
# Annotation
# ============================================================

# A driver whose net reaches no other pin (an unused macro output, a
# clock-tree dummy load) has nothing to annotate.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$ends > 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {$section eq "unannotated" && [loaded $name]} {
      lappend unannotated $name
    }
  }
}

set file [open annotation.rpt w]
puts $file $annotation
puts $file "Loaded drivers without parasitics: [llength $unannotated]"
puts $file "Drivers with some loads off their RC tree: [llength $partial]"
close $file

summary unannotated [llength $unannotated] [lrange $unannotated 0 9]
summary partial     [llength $partial] [lrange $partial 0 9]
set off_tree [expr {[llength $unannotated] + [llength $partial]}]
summary off_tree $off_tree
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without parasitics (annotation.rpt)"
}
if {[llength $partial] > $missing_diodes} {
  fail "[llength $partial] nets with loads off their RC tree, more than the $missing_diodes antenna diodes left out of the netlists (annotation.rpt)"
}

# ============================================================
# Slack
# ============================================================

proc worst_path {side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    return {- - -}
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Recovery and removal count with setup and hold, clock-gating checks too
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {$worst > 1e20} {
    fail "no timed $check path"
  }
  set total [total_negative_slack -$side]
  lassign [worst_path $side] _ from to
  summary $check [ns $worst] [ns $total] $from $to
  puts [format "%-5s worst %9s ns  total %9s ns  %s -> %s" $check [ns $worst] [ns $total] $from $to]
  if {$worst < 0} {
    fail "$check slack [ns $worst] ns, $from -> $to"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $check.rpt
}

# ============================================================
# Slack by level
# ============================================================

# Worst path ending in the top's own cells and ports and in each
# partition, where the inner paths now run on the top's clock tree, and
# the worst path across each partition's boundary, either way
if {[llength $partitions]} {
  set top_cells [get_cells * -filter {is_hierarchical == 0}]
  set top_ends [concat $top_cells [all_outputs]]
  set top_starts [concat $top_cells [all_inputs]]
  set selections [list top [list -to $top_ends]]
  foreach name $partitions {
    set cells [get_cells $name/*]
    lappend selections $name [list -to $cells] "$name in" [list -from $top_starts -to $cells] \
      "$name out" [list -from $cells -to $top_ends]
  }
  set file [open levels.rpt w]
  foreach {label selection} $selections {
    foreach {side check} {max setup min hold} {
      lassign [worst_path $side {*}$selection] slack from to
      puts $file [format "%-12s %-5s %9s  %s -> %s" $label $check [ns $slack] $from $to]
      summary level $label $check [ns $slack] $from $to
    }
  }
  close $file
}

# ============================================================
# Unconstrained endpoints
# ============================================================

check_setup -verbose -unconstrained_endpoints > unconstrained.rpt
set file [open unconstrained.rpt]
set unconstrained {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  }
}
close $file
summary unconstrained [llength $unconstrained] [lrange $unconstrained 0 19]
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, first: [lindex $unconstrained 0] (unconstrained.rpt)"
}

# ============================================================
# Clock latency
# ============================================================

# Late and early arrival of the rising clock at each register, grouped by
# level (top or partition), register kind and clock
array set latency {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level top
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set level $partition
    }
  }
  set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "memory" : "flop"}]
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![llength $clocks] || ![string is double -strict $late]} {
    continue
  }
  lappend latency([list $level $kind [join $clocks +]]) [list $early $late]
}

set flop_mean {}
set file [open latency.rpt w]
puts $file [format "%-8s %-7s %-16s %7s %9s %9s %9s" level kind clock count early_min late_mean late_max]
foreach key [lsort [array names latency]] {
  lassign $key level kind clock
  set early_min 1e9
  set late_max -1e9
  set late_sum 0.0
  foreach pair $latency($key) {
    lassign $pair early late
    set early_min [expr {min($early_min, $early)}]
    set late_max  [expr {max($late_max, $late)}]
    set late_sum  [expr {$late_sum + $late}]
  }
  set count [llength $latency($key)]
  set late_mean [expr {$late_sum / $count}]
  puts $file [format "%-8s %-7s %-16s %7d %9.3f %9.3f %9.3f" $level $kind $clock $count $early_min $late_mean $late_max]
  summary latency $level $kind $clock $count [ns $early_min] [ns $late_mean] [ns $late_max]
  if {$kind eq "flop"} {
    dict set flop_mean $clock $level $late_mean
  }
}

# Insertion delay of each partition's flops against the top's own flops
foreach clock [dict keys $flop_mean] {
  set means [dict get $flop_mean $clock]
  if {![dict exists $means top]} {
    continue
  }
  set top_mean [dict get $means top]
  dict for {level mean} $means {
    if {$level eq "top"} {
      continue
    }
    set offset [expr {$mean - $top_mean}]
    puts $file [format "%s: %s flops %+.3f ns from the top's flops" $clock $level $offset]
    summary offset $clock $level [ns $offset]
  }
}

# The partition's own insertion delay, from its clk_core pin (the first
# cells behind it) to the mean of its flops
foreach partition $partitions {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $partition/clk_core]]
  if {![llength $loads] || ![dict exists $flop_mean clk_core $partition]} {
    continue
  }
  set entry [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
  set inner [expr {[dict get $flop_mean clk_core $partition] - $entry}]
  puts $file [format "clk_core: %s pin at %.3f ns, its flops %.3f ns further" $partition $entry $inner]
  summary entry $partition [ns $entry] [ns $inner]
}
close $file

# ============================================================
# Verdict
# ============================================================

summary result [expr {[llength $failures] ? "fail" : "pass"}] {*}$failures
close $summary_file
exit [expr {[llength $failures] ? 1 : 0}]
