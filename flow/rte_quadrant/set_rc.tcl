# wire RC per corner
# signoff extracts the slow corner with the maximum and the fast corner with
# the minimum RC rules, about 11% either side of nominal, so the flow's
# estimates are scaled the same way
set layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  foreach {corner scale} {slow 1.11 fast 0.89} {
    # a session that loads one corner (the top's ECO round) skips the other
    if {[sta::find_scene $corner] eq "NULL"} continue
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259E-03 * $scale}] -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance [expr {2.48603E-03 * $scale}] -capacitance [expr {1.44812E-04 * $scale}]
  }
}
