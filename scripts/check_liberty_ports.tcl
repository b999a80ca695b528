# ============================================================
# check_liberty_ports.tcl
# A block's Liberty against its netlist's ports
# ============================================================

# sta -exit check_liberty_ports.tcl, with CHECK_LIB, CHECK_NETLIST,
# CHECK_DESIGN and CHECK_LINK_LIBS (the cells' and macros' Liberty)
set design $::env(CHECK_DESIGN)

foreach lib $::env(CHECK_LINK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_LIB)
set stream [open $::env(CHECK_LIB)]
if {![regexp {library\s*\(\s*"?([^")\s]+)} [read $stream] -> library]} {
  puts "check_liberty_ports: FAIL $::env(CHECK_LIB) has no library name"
  exit 1
}
close $stream
read_verilog $::env(CHECK_NETLIST)
link_design $design

# ============================================================
# Ports bit by bit
# ============================================================

# Supply pins of the Liberty are pg_pins, and the plain netlist has none
proc bits {objects {liberty 0}} {
  set found {}
  foreach object $objects {
    if {$liberty && [$object is_pwr_gnd]} continue
    if {![$object is_bus]} {
      dict set found [get_name $object] [get_property $object direction]
    }
  }
  return $found
}

set cells [get_lib_cells -quiet $library/$design]
if {[llength $cells] != 1} {
  puts "check_liberty_ports: FAIL $::env(CHECK_LIB) has no cell $design"
  exit 1
}
set model   [bits [get_lib_pins $library/$design/*] 1]
set netlist [bits [get_ports *]]

set errors 0
dict for {name direction} $netlist {
  if {![dict exists $model $name]} {
    puts "check_liberty_ports: $name ($direction) is in the netlist, not in the Liberty"
    incr errors
  } elseif {[dict get $model $name] ne $direction} {
    puts "check_liberty_ports: $name is $direction in the netlist, [dict get $model $name] in the Liberty"
    incr errors
  }
}
dict for {name direction} $model {
  if {![dict exists $netlist $name]} {
    puts "check_liberty_ports: $name ($direction) is in the Liberty, not in the netlist"
    incr errors
  }
}

# ============================================================
# Timing arcs
# ============================================================

# Ports without any arc are listed for the integration note; they fail
# nothing, since static test ports carry none, unless they match one of
# the patterns in CHECK_NEED_ARCS (the shift model's scan ports).
set ends {}
foreach arcs [[lindex $cells 0] timing_arc_sets] {
  foreach port [list [$arcs from] [$arcs to]] {
    if {$port ne "NULL"} {
      dict set ends [$port name] 1
    }
  }
}
set bare {}
foreach pin [get_lib_pins $library/$design/*] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
  if {![dict exists $ends [get_name $pin]] && ![dict exists $ends [$pin bus_name]]} {
    lappend bare [get_name $pin]
  }
}

set need [expr {[info exists ::env(CHECK_NEED_ARCS)] ? $::env(CHECK_NEED_ARCS) : {}}]
foreach pattern $need {
  set matched 0
  foreach pin [get_lib_pins $library/$design/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd] || ![string match $pattern [get_name $pin]]} continue
    incr matched
    if {[get_name $pin] in $bare} {
      puts "check_liberty_ports: $pattern port [get_name $pin] has no timing arc"
      incr errors
    }
  }
  if {!$matched} {
    puts "check_liberty_ports: no port matches $pattern"
    incr errors
  }
}

set count [dict size $netlist]
if {$errors} {
  puts "check_liberty_ports: FAIL $::env(CHECK_LIB): $errors mismatches against $count netlist ports"
  exit 1
}
puts "check_liberty_ports: PASS $::env(CHECK_LIB): $count ports match the netlist in name and direction"
puts "check_liberty_ports: ports without a timing arc: [expr {$bare eq {} ? "none" : [join $bare " "]}]"
