set flow_corners {typ}
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(REPORT_SDC)
read_constraints
source $wire_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_corner_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Every clock gate is taken as open, as under full load, and data nets toggle at a flat rate.
# The figures compare trees with each other, and the sign-off power with its workload stays the
# figure that counts.
set_power_activity -global -activity 0.1 -duty 0.5
report_power -corner typ -digits 3

# CLOCK TREE BY KIND
proc kind_of {inst} {
  global clock_gate_cell
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} { return "clock gates" }
  foreach {pattern kind} {
    clock_root_* "root buffers" clock_gate_* "gate buffers" clock_node_* "nodes"
    clock_repeater_* "repeaters" clock_leaf_* "leaf buffers" clock_delay_* "delay buffers"
    clock_trim_* "delay buffers"
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  return ""
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set count {}
set power {}
set driven {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq ""} continue
  set sta_inst [sta::find_instance [string map {\\ {}} [$inst getName]]]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  dict incr count $kind
  dict set power $kind [expr {[dict exists $power $kind] ? [dict get $power $kind] + $total : $total}]
  dict set driven $kind [expr {[dict exists $driven $kind] ? [dict get $driven $kind] + $switching : $switching}]
}
puts [format "%-14s %6s %10s %14s" kind cells "total mW" "switching mW"]
set sum 0.0
foreach kind {"root buffers" "clock gates" "gate buffers" "repeaters" "nodes" "leaf buffers" "delay buffers"} {
  if {![dict exists $count $kind]} continue
  puts [format "%-14s %6d %10.3f %14.3f" $kind [dict get $count $kind] [expr {[dict get $power $kind] * 1e3}] \
    [expr {[dict get $driven $kind] * 1e3}]]
  set sum [expr {$sum + [dict get $power $kind]}]
}
puts [format "%-14s %6s %10.3f" "tree total" "" [expr {$sum * 1e3}]]

# CLOCK WIRE
# Half perimeter of every clock net, a lower bound of its routed length.
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  incr length [expr {round([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
puts [format "clock net half perimeter %.1f mm" [expr {$length / double([$block getDbUnitsPerMicron]) / 1000.0}]]
