# CLOCK TRIM ON EXTRACTED PARASITICS
# The tree was balanced on placement estimates, and extraction moves whole branches by up to
# 0.2 ns. A first pass takes delay buffers out of branches that are wholly late against the
# register median. The latest register then sets the top of the window, and a second pass puts
# a chain in front of the highest pin whose whole branch is early and fits the window with it.
# An SRAM pin counts as a register that arrives trim_sram_lead later than it does, which puts
# it near the middle of its lead window when the registers span the second window.
set trim_half_window 0.08                  ;# ns either side of the register median, first pass
set trim_window      0.17                  ;# ns below the latest register, second pass
set trim_first       0.17                  ;# ns of a chain's first buffer, on extracted wires
set trim_step        0.10                  ;# ns of each further buffer
set trim_rounds      3
set trim_sram_lead   0.66                  ;# ns, the tree aimed at 0.62

proc trim_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times { return [expr {[dict get $corners slow] * 1e9}] }
  return ""
}

# Input pin of the clock cell that drives a pin's net, or "" at a port
proc trim_parent {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} { return "" }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} { return $input }
    }
  }
  return ""
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc trim_fixed {iterm} {
  global root_gates
  if {[[$iterm getInst] getName] in $root_gates} { return 1 }
  return [expr {[llength [[$iterm getNet] getBTerms]] > 0}]
}

# Sink times, the register median and latest, and the earliest and latest sink below each pin,
# with the pins in order from the root down.
proc trim_tree {} {
  global block trim_sram_lead trim
  set sinks [dict create]
  foreach clock {core_clk axil_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict set sinks [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  set registers [lsort -real [dict values $sinks]]
  set trim(median) [lindex $registers [expr {[llength $registers] / 2}]]
  set trim(earliest) [lindex $registers 0]
  set trim(latest) [lindex $registers end]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    dict set sinks $iterm [expr {[trim_arrival $iterm] + $trim_sram_lead}]
  }
  set trim(min) [dict create]
  set trim(max) [dict create]
  set trim(up) [dict create]
  dict for {sink time} $sinks {
    set node $sink
    while {$node ne ""} {
      set settled 1
      if {![dict exists $trim(min) $node] || [dict get $trim(min) $node] > $time} {
        dict set trim(min) $node $time
        set settled 0
      }
      if {![dict exists $trim(max) $node] || [dict get $trim(max) $node] < $time} {
        dict set trim(max) $node $time
        set settled 0
      }
      if {![dict exists $trim(up) $node]} { dict set trim(up) $node [trim_parent $node] }
      if {$settled} break
      set node [dict get $trim(up) $node]
    }
  }
  set order {}
  dict for {node up} $trim(up) {
    set level 0
    for {} {$up ne ""} {set up [dict get $trim(up) $up]} { incr level }
    lappend order [list $level $node]
  }
  set trim(order) [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
}

# The changed clock nets are estimated from placement, and every other net keeps its extracted
# values. A changed net read from the old SPEF would keep its old pins, and reading the SPEF
# drops every estimate, so the changed nets are estimated one by one after it.
proc trim_parasitics {} {
  global flow_dir trim_nets
  set list $flow_dir/7_route_changed.[pid].txt
  set kept $flow_dir/7_route_kept.[pid].spef
  set file [open $list w]
  puts $file [join [lsort -unique $trim_nets] "\n"]
  close $file
  exec awk -v list=$list {
    BEGIN { while ((getline name < list) > 0) drop[name] = 1 }
    /^\*NAME_MAP/ { names = 1 }
    /^\*PORTS/ || /^\*D_NET/ { names = 0 }
    names && NF == 2 && ($2 in drop) { index_of[$1] = 1 }
    /^\*D_NET/ { skip = ($2 in index_of) || ($2 in drop) }
    !skip { print }
    skip && /^\*END/ { skip = 0 }
  } $flow_dir/7_route.spef > $kept
  file delete $list
  estimate_parasitics -placement
  read_corner_spef $kept
  file delete $kept
  foreach name [lsort -unique $trim_nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} { est::estimate_parasitic_net $net }
  }
}
set trim_nets {}

# LATE BRANCHES
# Each pin carries the shift applied above it. A delay buffer goes where its whole branch
# stays in the window without it, at the delay that it measures now, and where its driver
# then keeps to the fanout limit.
trim_tree
set low [expr {$trim(median) - $trim_half_window}]
set high [expr {$trim(median) + $trim_half_window}]
puts [format "TRIM registers %.3f to %.3f ns, median %.3f, first window %.3f to %.3f ns" \
  $trim(earliest) $trim(latest) $trim(median) $low $high]
set shift [dict create]
set removed {}
foreach node $trim(order) {
  set up [dict get $trim(up) $node]
  set above [expr {$up eq "" ? 0.0 : [dict get $shift $up]}]
  set inst [$node getInst]
  set fanout [expr {[llength [input_pins [$node getNet]]] - 1}]
  if {[string match clock_delay_* [$inst getName]]} {
    set fanout [expr {$fanout + [llength [input_pins [[$inst findITerm X] getNet]]]}]
  }
  if {[string match clock_delay_* [$inst getName]] && $fanout <= $cts_cluster_size} {
    set saving [expr {[trim_arrival [$inst findITerm X]] - [trim_arrival $node]}]
    if {[dict get $trim(max) $node] + $above > $high && [dict get $trim(min) $node] + $above - $saving >= $low} {
      lappend removed $inst
      set above [expr {$above - $saving}]
    }
  }
  dict set shift $node $above
}
foreach inst $removed {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach load [$output_net getITerms] {
    if {![$load isInputSignal]} continue
    $load disconnect
    $load connect $input_net
  }
  lappend trim_nets [$input_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
trim_parasitics

# EARLY BRANCHES
# A buffer that drives one small pin adds less than trim_first, so the chains fall short rather
# than over, and later rounds top them up from the new times. The window stays where the first
# round put it.
trim_tree
set high [expr {max($high, $trim(latest))}]
set low [expr {$high - $trim_window}]
puts [format "TRIM %d delay buffers removed, registers %.3f to %.3f ns, second window %.3f to %.3f ns" \
  [llength $removed] $trim(earliest) $trim(latest) $low $high]
set added 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set shift [dict create]
  set added_before $added
  foreach node $trim(order) {
    set up [dict get $trim(up) $node]
    set above [expr {$up eq "" ? 0.0 : [dict get $shift $up]}]
    set early [expr {[dict get $trim(min) $node] + $above}]
    set late [expr {[dict get $trim(max) $node] + $above}]
    set count 0
    if {$early < $low && $high - $late >= $trim_first && ![trim_fixed $node]} {
      set room [expr {int(floor(($high - $late - $trim_first) / $trim_step)) + 1}]
      set need [expr {max(1, int(ceil(($low - $early - $trim_first) / $trim_step)) + 1)}]
      set count [expr {min($room, $need)}]
    }
    if {$count > 0} {
      set inst [$node getInst]
      if {[[$inst getMaster] isBlock]} { set inst [$up getInst] }
      lassign [$inst getLocation] x y
      set net [$node getNet]
      $node disconnect
      for {set k 0} {$k < $count} {incr k} {
        set name clock_trim_[incr added]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend trim_nets [$net getName]
        set net $output
      }
      $node connect $net
      lappend trim_nets [$net getName]
      set above [expr {$above + $trim_first + ($count - 1) * $trim_step}]
    }
    dict set shift $node $above
  }
  if {$added == $added_before} break
  trim_parasitics
  trim_tree
  puts [format "TRIM round %d: %d delay buffers added, registers %.3f to %.3f ns, wires of changed nets estimated" \
    $round [expr {$added - $added_before}] $trim(earliest) $trim(latest)]
}
