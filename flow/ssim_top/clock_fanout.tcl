# ============================================================
# clock_fanout.tcl
# Clock buffers split to the fanout limit after the tree
# ============================================================

# The tree builder roots each small gated tree in one buffer that drives
# up to 16 leaf buffers: CTS_CLUSTER_SIZE bounds only the leaves, and the
# branches are too short for buffers of their own. Each buffer over the
# limit now drives new buffers of its own type instead, each taking a
# group of its loads by position, so that every load keeps the same
# number of stages behind the root.
set block  [ord::get_db_block]
set limit  8
set split  0

foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set root [$driver getInst]
  if {![string match clkbuf_* [$root getName]]} continue

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $loads]
  if {$count <= $limit} continue

  # Groups along the longer side of the loads' spread
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads  [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {($count + $limit - 1) / $limit}]

  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set name    "[$root getName]_split$group"
    set buffer  [odb::dbInst_create $block [$root getMaster] $name]
    set branch  [odb::dbNet_create $block "[$net getName]_split$group"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch

    set x 0
    set y 0
    foreach load $members {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set size [llength $members]
    $buffer setLocation [expr {$x / $size}] [expr {$y / $size}]
    $buffer setPlacementStatus PLACED
  }
  incr split
  puts "Clock net [$net getName]: $count loads of [$root getName] in $groups branches"
}
puts "Clock buffers split: $split"
