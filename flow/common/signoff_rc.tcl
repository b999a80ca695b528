# ============================================================
# signoff_rc.tcl
# Wire estimates at sign-off's extraction corners
# ============================================================

# Sign-off extracts with the kit's nominal rules and scales every
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
# The platform's wire estimates are correlated with the nominal
# extraction, so the repairs saw 12% too little wire capacitance at the
# slow corner (0.31 ns on the partition's worst path) and 12% too much at
# the fast one. Scale them alike before each repair.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
