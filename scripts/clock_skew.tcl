set flow_corners {slow typ fast}
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(REPORT_SDC)
read_constraints
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $flow_corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $axil_skew_max}]
set sram_lead_max [expr {[info exists ::env(SRAM_LEAD_MAX)] ? $::env(SRAM_LEAD_MAX) : $sram_lead_max}]

# Clock arrival at a pin in ns for one corner, midway between early and late.
proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} { return [expr {[dict get $corners $corner] * 1e9}] }
  }
  return ""
}

proc clock_pin {pin} {
  set inst [get_full_name [$pin instance]]
  foreach name {CLK A_CLK} {
    set clock_pin [get_pins -quiet $inst/$name]
    if {[llength $clock_pin] > 0} { return $clock_pin }
  }
  return ""
}

# TREE LATENCIES
set failures 0
puts [format "%-6s %-9s %8s %8s %8s %8s" corner clock min mean max registers]
foreach clock {core_clk axil_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner $flow_corners {
    set values {}
    dict for {pin corners} $pins { lappend values [expr {[dict get $corners $corner] * 1e9}] }
    set mean($clock,$corner) [expr {[dict get $means $corner] * 1e9}]
    puts [format "%-6s %-9s %8.3f %8.3f %8.3f %8d" $corner $clock [tcl::mathfunc::min {*}$values] \
      $mean($clock,$corner) [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# SKEW ON CROSSING PATHS
# Launch clock arrival minus capture clock arrival, on every endpoint between the two clocks.
puts ""
puts [format "%-6s %-20s %6s %8s %8s %8s %10s" corner direction paths worst mean best "tree means"]
foreach corner $flow_corners {
  foreach {launch capture} {core_clk axil_clk axil_clk core_clk} {
    set skews {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} continue
      set start [clock_pin $start]
      set end [clock_pin [get_property $path endpoint]]
      if {$start eq "" || $end eq ""} continue
      set early [arrival $start $corner]
      set late [arrival $end $corner]
      if {$early eq "" || $late eq ""} continue
      lappend skews [expr {$early - $late}]
    }
    if {[llength $skews] == 0} {
      puts stderr "SKEW no crossing paths from $launch to $capture at $corner"
      incr failures
      continue
    }
    set worst [lindex [lsort -real -decreasing [lmap value $skews {expr {abs($value)}}]] 0]
    set average [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
    set tree [expr {$mean($launch,$corner) - $mean($capture,$corner)}]
    puts [format "%-6s %-20s %6d %8.3f %8.3f %8.3f %10.3f" $corner "$launch to $capture" [llength $skews] \
      $worst $average [tcl::mathfunc::min {*}[lmap value $skews {expr {abs($value)}}]] $tree]
    if {$corner eq "slow" && (abs($average) > $skew_limit || abs($tree) > $skew_limit)} {
      puts [format "FAIL skew from %s to %s at the slow corner: mean %.3f ns, tree means %.3f ns, limit %.3f ns" \
        $launch $capture $average $tree $skew_limit]
      incr failures
    }
  }
}

# SRAM CLOCK LEAD
# Lead of each SRAM clock pin on the core register mean; the window applies at the slow corner.
puts ""
puts [format "%-36s %8s %8s %8s" "SRAM clock pin" slow typ fast]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [string map {\\ {}} [$inst getName]]/A_CLK]
  set leads {}
  foreach corner $flow_corners {
    lappend leads [expr {$mean(core_clk,$corner) - [arrival $pin $corner]}]
  }
  set slow_lead [lindex $leads 0]
  set flag ""
  if {$slow_lead < $sram_lead_min || $slow_lead > $sram_lead_max} {
    set flag "  FAIL outside $sram_lead_min to $sram_lead_max"
    incr failures
  }
  puts [format "%-36s %8.3f %8.3f %8.3f%s" [get_full_name $pin] {*}$leads $flag]
}

if {$failures > 0} {
  puts "CLOCK SKEW FAIL ($failures)"
  exit 1
}
puts "CLOCK SKEW PASS"
