# ============================================================
# fanout.tcl
# Fanout limit of the nets that the ECO touches
# ============================================================

# Sourced by eco.tcl; tests/test_eco_fanout.py runs the same procedures
# on a small database, with a net at the limit and one over it.

# Liberty's fanout limit of the kit's cells
set fanout_limit 8

# Loads that count against the fanout limit: antenna diodes do not
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Stops on the first signal net, clock nets aside, with more loads than
# the limit
proc check_fanout {nets} {
  global fanout_limit
  foreach net $nets {
    if {[$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]] && [load_count $net] > $fanout_limit} {
      utl::error ECO 11 "[$net getName] has [load_count $net] loads, more than $fanout_limit"
    }
  }
}
