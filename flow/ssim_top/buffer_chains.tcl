# ============================================================
# buffer_chains.tcl
# Removal of chained rebuffers after setup repair
# ============================================================

# repair_timing strings up to fifty sg13g2_buf_1 rebuffers in series on
# the lanes' sums (6.9 ns of the placed top's worst path) and then fails
# on them. Every rebuffer that drives or is driven by another rebuffer is
# removed, and the repair runs again. remove_buffers strips every buffer
# when it is given no names, so it is only called with a list.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set sinks {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [[$iterm getInst] getName]
      }
    }
    if {[string match *rebuffer* $driver] ||
        ([llength $sinks] == 1 && [string match *rebuffer* [lindex $sinks 0]])} {
      lappend chained [$inst getName]
    }
  }
  puts "Rebuffer chains: [llength $chained] buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  estimate_parasitics -placement
}
