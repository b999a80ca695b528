# ============================================================
# cts_repair.tcl
# Timing repair on the built clock tree
# ============================================================

# Sourced after clock tree synthesis (POST_CTS_TCL, with
# SKIP_CTS_REPAIR_TIMING = 1). The port budgets count from the mean
# clock arrival at the registers, so the SDC is read again once the tree
# stands; ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON_DIR)/signoff_rc.tcl

# Reset trees
# repair_design drives each port's reset through chains of sg13g2_buf_1,
# whose delay grows fastest with the extracted capacitance: sign-off then
# read the recovery 0.2 ns worse than the flow. Every buffer from the
# port down is sized up before the repair.
if {[info exists ::env(RESET_PORTS)]} {
  set block [ord::get_db_block]
  set nets [lmap port $::env(RESET_PORTS) {[$block findBTerm $port] getNet}]
  set sized 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell [$inst getName] sg13g2_buf_4
        incr sized
      }
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  puts "Reset trees: $sized buffers sized up to sg13g2_buf_4"
}

estimate_parasitics -placement

# Long wires
# A single gate can drive a net across the partition (a clock gate's
# enable from the port side ran 690 um unbuffered and broke the slew
# limit at sign-off). Nets longer than MAX_WIRE_LENGTH get repeaters.
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
  estimate_parasitics -placement
}

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
