# ============================================================
# clock_balance.tcl
# Gated clock branches of clk_core brought to a common latency
# ============================================================

# The tree builder balances each clock gate's branch against the others
# only coarsely. In the second top pass the lanes' stage-1 registers were
# clocked 0.39 ns (late arrivals, slow corner) before the tile store's lane
# registers that launch into them, which cost the stage-1 products their
# setup. Each branch whose mean sink arrival lies more than TOLERANCE
# below the median branch gets delay buffers ahead of its gate, one at a
# time, until it is within half of that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON_DIR)/signoff_rc.tcl
estimate_parasitics -placement

set tolerance   0.15
set delay_cell  sg13g2_buf_16
set most_stages 8

# Sinks behind a gate, through the tree's buffers
proc branch_sinks {pin} {
  set sinks {}
  set stack [list $pin]
  while {[llength $stack]} {
    set driver [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend stack [get_pins -of_objects $cell -filter "direction==output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc branch_mean {gate} {
  set arrivals [lmap sink [branch_sinks [get_pins [get_full_name $gate]/GCLK]] {
    get_property $sink arrival_max_rise
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

report_worst_slack -max
set gates {}
foreach gate [get_cells -hier -filter "ref_name==sg13g2_slgcp_1"] {
  set clocks [get_property [get_pins [get_full_name $gate]/CLK] clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
  if {![llength [branch_sinks [get_pins [get_full_name $gate]/GCLK]]]} continue
  dict set gates [get_full_name $gate] [branch_mean $gate]
}
set means  [lsort -real [dict values $gates]]
set median [lindex $means [expr {[llength $means] / 2}]]
puts [format "Gated branches of clk_core: %d, mean sink arrival %.3f to %.3f ns, median %.3f ns" \
  [llength $means] [lindex $means 0] [lindex $means end] $median]

# Each delay buffer goes in front of the gate's clock pin. Its net must
# not share the buffer's name: sign-off's extraction then lost the net's
# parasitics (insert_buffer gives both the same number).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $delay_cell]
set padded 0
dict for {name mean} $gates {
  if {$median - $mean <= $tolerance} continue
  set start  $mean
  set stages 0
  set gate   [sta::sta_to_db_inst [get_cells $name]]
  while {$median - $mean > $tolerance / 2 && $stages < $most_stages} {
    set clock_pin [$gate findITerm CLK]
    set upstream  [$clock_pin getNet]
    set buffer    [odb::dbInst_create $block $master "clock_balance_${padded}_$stages"]
    set branch    [odb::dbNet_create $block "clock_balance_net_${padded}_$stages"]
    $branch setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $branch
    $clock_pin connect $branch
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED

    estimate_parasitics -placement
    set mean [branch_mean [get_cells $name]]
    incr stages
  }
  incr padded
  puts [format "Clock branch of %s: %.3f ns to %.3f ns with %d buffers" $name $start $mean $stages]
}
puts "Clock branches padded: $padded"
