read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# SUPPLY STRAPS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no supply net $net_name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal5 TopMetal1}} continue
      puts $out "strap $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# INSTANCES
# Filler and antenna cells carry no logic and are left out. The clock tree is marked (a cell
# that drives a clock net, or a dummy load with no output), so that it is not given the unit
# of the registers it clocks.
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "sram" : "cell"}]
  set drives_clock 0
  set drives_any 0
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "OUTPUT"} {
      set drives_any 1
      if {[$net getSigType] eq "CLOCK"} { set drives_clock 1 }
    } elseif {[$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  set clock [expr {$drives_clock || ($clocked && !$drives_any)}]
  set id([$inst getId]) $index
  puts $out "$kind $index [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clock [$inst getName]"
  if {$kind eq "sram"} {
    set edges {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend edges [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    if {![llength $edges]} { error "SRAM [$inst getName] has no signal pin" }
    set x_low [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 0}]]
    set y_low [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 1}]]
    set x_high [tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 2}]]
    set y_high [tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 3}]]
    puts $out "pins $index $x_low $y_low $x_high $y_high"
  }
  incr index
}

# SIGNAL NETS
# One line a net: its driver, then its loads. Loads on the flops' asynchronous set and reset
# pins go on a line of their own, so that the reset tree links no unit to another.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  set reset_loads {}
  foreach iterm [$net getITerms] {
    set inst_id [[$iterm getInst] getId]
    if {![info exists id($inst_id)]} continue
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $id($inst_id)
    } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend reset_loads $id($inst_id)
    } else {
      lappend loads $id($inst_id)
    }
  }
  if {$driver eq ""} continue
  if {[llength $loads]} { puts $out "net $driver $loads" }
  if {[llength $reset_loads]} { puts $out "reset $driver $reset_loads" }
}
close $out
puts "PICTURE wrote $index instances to $::env(OUT)"
