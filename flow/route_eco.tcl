set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_thread_count $route_thread_count

read_db $flow_dir/7_route.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The route stage's SPEF was extracted from this database, so repair starts from sign-off's view.
# Nets that repair changes are estimated from placement: the global routes stored with the
# database miss the antenna diodes that detailed routing added, and repair cannot rebuild them.
estimate_parasitics -placement
read_corner_spef $flow_dir/7_route.spef
report_route_timing 7_eco_before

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
set before [layout_state]

# REPAIR
# The misses left after routing are few, so the routed database is repaired in place. Every
# unchanged cell is locked while the new and resized cells are legalized.
set eco_setup_margin 0.05                  ;# ns, on extracted parasitics
set eco_hold_margin  0.03
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $route_hold_buffer_percent

set locked {}
foreach inst [$block getInsts] {
  set key inst:[$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $key]} continue
  if {[lindex [dict get $before $key] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or that meets a new, resized or moved cell, loses its wires.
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

# DETAILED ROUTE AND ANTENNAS
set drc_report $flow_dir/7_eco_drc.rpt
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
    write_db $::flow_dir/7_eco_failed.odb
    puts stderr "ECO $violations violations left, see $drc_report"
    exit 1
  }
}
route_and_count
tee -variable antenna_log {check_antennas -verbose}
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
  puts stderr "ECO no antenna figure from check_antennas"
  exit 1
}
if {$antenna_nets > 0} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_placement
  check_placement -verbose
  route_and_count
}

global_connect
check_supplies
write_db $flow_dir/7_eco.odb

# TIMING
extract_and_read $flow_dir/7_eco.spef
report_route_timing 7_eco
stage_summary eco - 0
write_summary
