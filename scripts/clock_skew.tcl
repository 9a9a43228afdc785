set flow_corners {slow typ fast}
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(REPORT_SDC)
read_constraints
source $wire_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_corner_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $axil_skew_max}]
set failures 0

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

# Slew at a pin in ns for one corner, the larger of rise and fall.
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set slews {}
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 4]
    if {![string is double -strict $text]} { return "" }
    lappend slews $text
  }
  return [tcl::mathfunc::max {*}$slews]
}

# TREE LATENCIES
# The insertion and spread limits apply at the slow corner.
puts [format "%-6s %-9s %8s %8s %8s %8s %9s %9s" corner clock min mean max spread registers "max slew"]
foreach clock {core_clk axil_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    puts "FAIL no register arrivals for $clock"
    incr failures
    continue
  }
  foreach corner $flow_corners {
    set values {}
    set slews {}
    dict for {pin corners} $pins {
      lappend values [expr {[dict get $corners $corner] * 1e9}]
      lappend slews [pin_slew $pin $corner]
    }
    if {"" in $slews} {
      puts "FAIL unread clock pin slew for $clock at $corner"
      incr failures
      continue
    }
    set mean($clock,$corner) [expr {[dict get $means $corner] * 1e9}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "%-6s %-9s %8.3f %8.3f %8.3f %8.3f %9d %9.3f" $corner $clock [tcl::mathfunc::min {*}$values] \
      $mean($clock,$corner) [tcl::mathfunc::max {*}$values] $spread [llength $values] [tcl::mathfunc::max {*}$slews]]
    if {$corner ne "slow"} continue
    if {$spread > $tree_spread_max} {
      puts [format "FAIL %s spread %.3f ns at the slow corner, limit %.3f ns" $clock $spread $tree_spread_max]
      incr failures
    }
    if {$mean($clock,$corner) > $tree_insertion_max} {
      puts [format "FAIL %s mean insertion %.3f ns at the slow corner, limit %.3f ns" $clock $mean($clock,$corner) $tree_insertion_max]
      incr failures
    }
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

# SRAM CLOCK LEAD AND SLEW
# Lead of each SRAM clock pin on the core register mean, against its group's window, and its
# slew, which the SRAM's clock-to-output follows. Both limits apply at the slow corner.
puts ""
puts [format "%-36s %-34s %8s %8s %8s %9s %9s" "SRAM clock pin" macro slow typ fast "slow slew" "typ slew"]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [[$inst getMaster] getName]
  set group [sram_group $macro]
  set pin [get_pins [string map {\\ {}} [$inst getName]]/A_CLK]
  set leads {}
  foreach corner $flow_corners {
    lappend leads [expr {$mean(core_clk,$corner) - [arrival $pin $corner]}]
  }
  set slow_lead [lindex $leads 0]
  set flag ""
  if {$slow_lead < [dict get $group lead_min] || $slow_lead > [dict get $group lead_max]} {
    set flag "  FAIL outside [dict get $group lead_min] to [dict get $group lead_max]"
    incr failures
  }
  set slews {}
  foreach corner {slow typ} {
    set slew [pin_slew $pin $corner]
    if {$slew eq ""} {
      set flag "$flag  FAIL unread $corner slew"
      incr failures
      set slew nan
    }
    lappend slews $slew
  }
  if {[lindex $slews 0] ne "nan" && [lindex $slews 0] > $sram_slew_max} {
    set flag "$flag  FAIL slew over $sram_slew_max"
    incr failures
  }
  puts [format "%-36s %-34s %8.3f %8.3f %8.3f %9.3f %9.3f%s" [get_full_name $pin] $macro {*}$leads {*}$slews $flag]
}

if {$failures > 0} {
  puts "CLOCK SKEW FAIL ($failures)"
  exit 1
}
puts "CLOCK SKEW PASS"
