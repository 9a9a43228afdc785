# Ports that the flow leaves without a buffer: the clocks, which the tree drives, and the scan
# ports, which the scan stage connects.
set unbuffered_ports {clk s_axil_aclk scan_in* scan_out*}

proc port_exempt {name} {
  foreach pattern $::unbuffered_ports {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The state of each signal port that is not exempt: buffered (its net holds one buffer pin and
# nothing else), idle (no load, or driven by a tie cell, so it never switches) or bare.
proc port_states {block} {
  set states {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [port_exempt [$bterm getName]]} continue
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    set cell [expr {[llength $iterms] ? [[[[lindex $iterms 0] getInst] getMaster] getName] : ""}]
    if {[llength $iterms] == 0} {
      set state idle
    } elseif {[llength $iterms] == 1 && [string match sg13g2_tie* $cell]} {
      set state idle
    } elseif {[llength $iterms] == 1 && [string match sg13g2_buf_* $cell]} {
      set state buffered
    } else {
      set state bare
    }
    lappend states [list $bterm $state]
  }
  return $states
}

proc port_buffer_report {block} {
  set counts [dict create buffered 0 idle 0 bare 0]
  set shown 0
  foreach item [port_states $block] {
    lassign $item bterm state
    dict incr counts $state
    if {$state eq "bare" && [incr shown] <= 10} {
      set first [lindex [[$bterm getNet] getITerms] 0]
      puts "PORTS [$bterm getName] meets [[$first getInst] getName]/[[$first getMTerm] getName] without a buffer"
    }
  }
  puts "PORTS [dict get $counts buffered] buffered, [dict get $counts bare] meet logic without a buffer,\
    [dict get $counts idle] never switch"
  return [dict get $counts bare]
}
