set sram_pin_strip 15.0                    ;# um along an SRAM's pin edge left open to the router

# Global-route layer adjustments. Over each SRAM, Metal2 and Metal4 have gaps between the
# abstract's obstructions that the global router counts as upright tracks, and it routed nets
# straight across the macros, where they overflowed without end. Those layers are closed over
# the SRAMs except for a strip along the pin edge.
proc set_route_adjustments {} {
  global route_adjustments sram_pin_strip
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set area [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {[$sram getOrient] eq "MX"} {
      lset area 3 [expr {[lindex $area 3] - $sram_pin_strip}]
    } else {
      lset area 1 [expr {[lindex $area 1] + $sram_pin_strip}]
    }
    foreach layer {Metal2 Metal4} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}
