# At 0.65 on Metal2 and 0.5 on Metal3 the repaired tree's route kept 10 overflow on Metal4
# and Metal5 in the register file, with Metal2 and Metal3 at 37% use; at 0.5 and 0.4 it
# converged in 14 iterations.
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set sram_pin_strip 15.0                    ;# um along an SRAM's pin edge left open to the router
set route_slew_margin 10                   ;# percent below the Liberty and SDC slew limits
set route_cap_margin  10                   ;# percent below the capacitance limits
set route_hold_margin 0.03                 ;# ns, the flow's hold now equals sign-off's
set route_hold_buffer_percent 2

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

# A global route that ends with overflow stops the flow.
proc route_and_check {pass args} {
  global flow_dir
  tee -variable route_log [list global_route {*}$args -allow_congestion \
    -congestion_report_file $flow_dir/6_congestion_markers_$pass.rpt -verbose]
  set table [regexp -inline {Final congestion report.*?\nTotal[^\n]*\n} $route_log]
  set file [open $flow_dir/6_congestion.rpt w]
  puts $file [lindex $table 0]
  close $file
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} [lindex $table 0] -> overflow]} {
    puts stderr "GLOBAL ROUTE no overflow figure in the log"
    exit 1
  }
  puts "GLOBAL ROUTE overflow $overflow after the $pass route"
  if {$overflow > 0} {
    puts stderr "GLOBAL ROUTE $overflow overflow, see $flow_dir/6_congestion_markers_$pass.rpt"
    exit 1
  }
  return $overflow
}

# Worst paths of each clock, setup at the slow corner and hold at the fast one.
proc report_route_timing {prefix} {
  global flow_dir
  foreach clock {core_clk axil_clk} {
    report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $flow_dir/${prefix}_setup_$clock.rpt
    report_checks -path_delay min -path_group $clock -scenes fast -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $flow_dir/${prefix}_hold_$clock.rpt
    foreach side {max min} {
      lassign [clock_slack $clock $side [expr {$side eq "max" ? "slow" : "fast"}]] wns tns
      puts [format "TIMING %s %s %s WNS %.3f TNS %.3f" $prefix $clock [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
    }
  }
}
