set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_thread_count $route_thread_count

# PASSES
# The ECO runs three times. Each later pass trims the tree again on the extraction of the pass
# before, because the estimates of the clock nets that a pass changes missed by up to 0.17 ns
# on the region tree (run route-6), and only an extraction written from a database read afresh
# can be trusted.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 3}]
set eco_input [expr {$eco_pass == 1 ? "7_route" : "7_eco[expr {$eco_pass - 1}]"}]
set eco_output [expr {$eco_pass == $eco_passes ? "7_eco" : "7_eco$eco_pass"}]
set eco_tag [expr {$eco_pass == 1 ? "" : "p${eco_pass}_"}]

read_db $flow_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file
source [file join [file dirname [info script]] route_setup.tcl]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The route stage's SPEF was extracted from this database, so repair starts from sign-off's view.
# Nets that repair changes are estimated from placement: the global routes stored with the
# database miss the antenna diodes that detailed routing added, and repair cannot rebuild them.
estimate_parasitics -placement
read_corner_spef $flow_dir/$eco_input.spef
report_route_timing ${eco_output}_before

# Cells, places and net pins before the change, to find the nets that need new wires.
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
  return $state
}
# The layout before the ECO, against which route_changes finds the cells and nets to route again.
# This file and the trim that it sources run at global scope, so no other step may use the name.
set layout_before [layout_state]
set eco_hold_margin  0.05                  ;# ns, on extracted parasitics
set eco_hold_step    0.06                  ;# ns that one buffer adds at the fast corner, at least
set eco_slew_buffer  sg13g2_buf_4
set eco_hold_buffer  sg13g2_buf_2
set dbu [$block getDbUnitsPerMicron]

# The router's incremental mode starts ahead of every edit, so that it sees each new net. Nets
# made before it started got no guide, and detailed routing left 58 of them without a wire.
global_route -start_incremental
source [file join [file dirname [info script]] clock_trim.tcl]

# LONG NETS NEAR THE SLEW OR CAPACITANCE LIMIT
# Repair below estimates every net that it touches from placement, and read some detoured nets
# at half their extracted load (u_recombine.u1_sum[8]: 218 fF extracted, 100 fF estimated), so
# they kept their slew misses, and a net that it never touched kept a load of 334 fF against
# 300. Each net that extraction shows within eco_electrical_margin of a limit first gets a
# buffer a quarter of the way to its farthest load, so that the weak driver sees a short wire.
# Halfway, the driver still read 2.68 ns against 2.51. The margin covers the ECO's own reroute,
# which took the flop of m_axis_tdata[8] from just under 300 fF to 310 fF on route-5.
set eco_electrical_margin 5                ;# percent of the limit
proc long_nets {} {
  global eco_electrical_margin
  tee -variable slew_log -quiet {report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4}
  set nets [dict create]
  foreach {line pin limit value} [regexp -all -line -inline {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $slew_log] {
    if {$value < (1.0 - $eco_electrical_margin / 100.0) * $limit} continue
    set sta_net [get_nets -of_objects [get_pins $pin]]
    if {[[sta::sta_to_db_net $sta_net] getSigType] eq "CLOCK"} continue
    dict set nets [get_full_name $sta_net] $sta_net
  }
  return [dict values $nets]
}

proc buffer_nets {nets} {
  global eco_slew_buffer dbu eco_tag
  set inserted 0
  foreach sta_net $nets {
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    set far_distance -1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok x0 y0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $far_distance} { set far_distance $distance; lassign [list $x $y] x1 y1 }
    }
    if {$far_distance < 0} continue
    incr inserted
    insert_buffer -net $sta_net -buffer_cell $eco_slew_buffer \
      -location [list [expr {($x0 + 0.25 * ($x1 - $x0)) / $dbu}] [expr {($y0 + 0.25 * ($y1 - $y0)) / $dbu}]] \
      -buffer_name eco_slew_${eco_tag}$inserted -net_name eco_slew_${eco_tag}${inserted}_net
  }
  puts "ECO $inserted buffers along nets near the slew or capacitance limit"
}
buffer_nets [long_nets]

# HOLD ON EXTRACTED PARASITICS
# For the same reason, each endpoint that extraction shows under the hold margin at either
# corner gets buffers beside it, where setup has room for them: one for every hold_step of
# shortfall, since a single buffer whose wires were estimated left 13 ps open at the fast corner.
# Paths are read in full before the first edit, which invalidates them.
set shortfall [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    set missing [expr {$eco_hold_margin - [get_property $path slack]}]
    if {![dict exists $shortfall $name] || [dict get $shortfall $name] < $missing} {
      dict set shortfall $name $missing
    }
  }
}
set held 0
dict for {name missing} $shortfall {
  set pin [get_pins $name]
  set setup [lindex [find_timing_paths -path_delay max -to $pin -scenes slow] 0]
  if {$setup ne "" && [get_property $setup slack] < 1.0} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  set count [expr {min(4, int(ceil($missing / $eco_hold_step)))}]
  for {set k 0} {$k < $count} {incr k} {
    incr held
    insert_buffer -load_pins [list $pin] -buffer_cell $eco_hold_buffer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_${eco_tag}$held -net_name eco_hold_${eco_tag}${held}_net
  }
}
puts "ECO $held hold buffers beside endpoints under the margin"

# REPAIR
# The misses left after routing are few, so the routed database is repaired in place.
set eco_setup_margin 0.05                  ;# ns, on extracted parasitics
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $route_hold_buffer_percent

# LEGALIZE AND ROUTE THE CHANGES
set drc_report $flow_dir/${eco_output}_drc.rpt
proc route_and_count {} {
  global drc_report route_max_iterations
  detailed_route -output_drc $drc_report -droute_end_iter $route_max_iterations -verbose 1
  if {![file exists $drc_report]} {
    puts stderr "ECO no violation report from the router"
    exit 1
  }
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  puts "ECO $violations violations after detailed routing"
  if {$violations > 0} {
    write_db $::flow_dir/${::eco_output}_failed.odb
    puts stderr "ECO $violations violations left, see $drc_report"
    exit 1
  }
}

# Every signal net with a driver and a load must have a wire, since the router counts a net that
# it never routed as no violation.
proc unrouted_check {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted] > 0} {
    write_db $::flow_dir/${::eco_output}_failed.odb
    puts stderr "ECO [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
    exit 1
  }
  puts "ECO every signal net has a wire"
}

# Every unchanged cell is locked while the new and resized cells are legalized. A net whose pins
# changed, or that meets a new, resized or moved cell, then loses its wires and is routed again.
proc route_changes {before} {
  global block antenna_diode antenna_margin antenna_iterations
  # A pass 2 of run efw3-3 got a number here from the trim, found no cell to lock and routed
  # every net again.
  if {[catch {dict keys $before inst:*} cells] || [llength $cells] == 0} {
    puts stderr "ECO the layout before the ECO is not a table of cells and nets"
    exit 1
  }
  # A fixed tree buffer that the trim gave back its larger first size is legalized with the new
  # cells and fixed again after. Left fixed, it grew over two hold buffers that the legalizer had
  # put beside it (DPL-0033 in pass 3 of run efw3-3).
  set locked {}
  set refixed {}
  foreach inst [$block getInsts] {
    set key inst:[$inst getName]
    if {![dict exists $before $key]} continue
    set resized [expr {[lindex [dict get $before $key] 0] ne [[$inst getMaster] getName]}]
    if {$resized && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend refixed $inst
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED" || $resized} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "ECO [llength $refixed] resized fixed cells legalized with the new cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $refixed {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose

  set after [layout_state]
  set changed [dict create]
  set changed_cells 0
  dict for {key value} $after {
    if {[dict exists $before $key] && [dict get $before $key] eq $value} continue
    if {[string match net:* $key]} {
      dict set changed [string range $key 4 end] 1
      continue
    }
    incr changed_cells
    foreach iterm [[$block findInst [string range $key 5 end]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO [dict size $changed] nets to route again, $changed_cells cells new, resized or moved"
  route_and_check eco -end_incremental

  route_and_count
  unrouted_check

  # A round of diodes and rerouting can leave a net over the ratio (route-5: 9 nets, then one
  # at 216.9 against 200), so the check runs again after each round.
  for {set round 0} {1} {incr round} {
    tee -variable antenna_log {check_antennas -verbose}
    if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
      puts stderr "ECO no antenna figure from check_antennas"
      exit 1
    }
    puts "ECO antenna violations on $antenna_nets nets after round $round"
    if {$antenna_nets == 0 || $round == $antenna_iterations} break
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    detailed_placement
    check_placement -verbose
    route_and_count
    unrouted_check
  }
}
route_changes $layout_before
global_connect
check_supplies
write_db $flow_dir/$eco_output.odb

# TIMING
# Extraction drops the wires' patches and leaves some wires in a form that the router misreads,
# so it comes after the database is written.
extract_and_read $flow_dir/$eco_output.spef
report_route_timing $eco_output
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/${eco_output}_electrical.rpt
puts "ECO [regexp -all -line {\(VIOLATED\)} [exec cat $flow_dir/${eco_output}_electrical.rpt]] electrical violations after the ECO"
stage_summary [expr {$eco_pass == $eco_passes ? "eco" : "eco$eco_pass"}] - 0
write_summary
