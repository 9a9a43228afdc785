# Per-micron wire values correlated against extraction on this kit at nominal capacitance. Each
# corner scales the capacitance as sign-off does (spef_cap_scale in load.tcl), and a session with
# one unnamed corner runs at the slow corner. Metal1 carries almost no routing, so its capacitance
# is a token positive value.
set wire_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set wire_signal {2.07259E-03 1.73072E-04}

# The clock value comes from the long clock nets of run route-4, which route on Metal4 and
# Metal5 at 0.73 to 0.75 ohm/um. An average over every clock net gave 2.49 ohm/um, set by the
# vias of short leaf nets, where resistance hardly moves the delay. With it, 600 um repeater
# hops read up to 0.14 ns slow each, and the west pixel input registers came out 0.38 ns early.
set wire_clock  {7.5E-04 1.7E-04}

foreach scene [sta::scenes] {
  set scale [expr {[dict exists $spef_cap_scale $scene] ? [dict get $spef_cap_scale $scene] : [dict get $spef_cap_scale slow]}]
  set corner_option [expr {[dict exists $spef_cap_scale $scene] ? [list -corner $scene] : {}}]
  foreach {layer resistance capacitance} $wire_layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  }
  lassign $wire_signal resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  lassign $wire_clock resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
}
