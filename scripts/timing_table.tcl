# Worst setup and hold of each clock in one mode and corner, on a routed database with its SPEF.
# One session serves one corner, as in sign-off, so no corner's delays leak into another's.
set corner $::env(CORNER)
set mode $::env(MODE)
set flow_corners [list $corner]
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ODB)
read_corner_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_ROLE) $corner
set ::SIGNOFF_ROLE $corner
set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
set ::SIGNOFF_CORNER [dict get $corner_names $corner]
set ::clock_tree_built 1
set ::env(SDC_FILE) [file join [file dirname [info script]] .. constraints $mode.sdc]
read_constraints

foreach clock {core_clk axil_clk} {
  foreach side {max min} {
    lassign [clock_slack $clock $side] wns tns
    puts [format "TIMING %s %s %s %s %s %.3f %.3f" $mode $corner $clock \
      [expr {$side eq "max" ? "setup" : "hold"}] [file tail $::env(ODB)] $wns $tns]
  }
}
