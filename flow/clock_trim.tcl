# CLOCK TRIM ON EXTRACTED PARASITICS
# The tree was balanced on placement estimates, and extraction moves whole branches by up to
# 0.2 ns. A first pass takes delay buffers out of branches that are wholly late against the
# register median. The latest register then sets the top of the window, and a second pass puts
# a chain in front of the highest pin whose whole branch is early and fits the window with it.
# An SRAM pin counts as a register that arrives its group's trim_lead later than it does, which
# puts it near the middle of its lead window when the registers span the second window.
set trim_half_window 0.08                  ;# ns either side of the register median, first pass
set trim_window      0.17                  ;# ns below the latest register, second pass
set trim_first       0.17                  ;# ns of a chain's first buffer, on extracted wires
set trim_step        0.10                  ;# ns of each further buffer
set trim_rounds      3

# A pass after the third adds no chains, so that it changes few nets. It sizes up late leaves
# (below) and takes delay out of wholly late branches as before.
if {$eco_pass > 3} {
  set trim_rounds 0
}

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

# Loads that count against the fanout limit. Sign-off counts an antenna diode as capacitance and
# not as fanout. On route-7 a count with the diodes kept a late trim buffer on a net that the
# antenna repair had given four, and every later pass raised the window behind it.
proc fanout_pins {net} {
  return [lmap iterm [input_pins $net] {expr {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode ? [continue] : $iterm}}]
}

proc trim_fixed {iterm} {
  global root_gates
  if {[[$iterm getInst] getName] in $root_gates} { return 1 }
  return [expr {[llength [[$iterm getNet] getBTerms]] > 0}]
}

# Sink times, the register median and latest, and the earliest and latest sink below each pin,
# with the pins in order from the root down.
proc trim_tree {} {
  global block trim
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
    set lead [dict get [sram_group [[$inst getMaster] getName]] trim_lead]
    dict set sinks $iterm [expr {[trim_arrival $iterm] + $lead}]
  }
  set trim(min) [dict create]
  set trim(max) [dict create]
  set trim(latest_sink) [dict create]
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
        dict set trim(latest_sink) $node $sink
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
  global flow_dir trim_nets eco_input
  set list $flow_dir/${eco_input}_changed.[pid].txt
  set kept $flow_dir/${eco_input}_kept.[pid].spef
  set file [open $list w]
  puts $file [join [lsort -unique $trim_nets] "\n"]
  close $file
  exec awk -v list=$list {
    BEGIN { while ((getline name < list) > 0) { gsub(/\\/, "", name); drop[name] = 1 } }
    /^\*NAME_MAP/ { names = 1 }
    /^\*PORTS/ || /^\*D_NET/ { names = 0 }
    names && NF == 2 { name = $2; gsub(/\\/, "", name); if (name in drop) index_of[$1] = 1 }
    /^\*D_NET/ { name = $2; gsub(/\\/, "", name); skip = ($2 in index_of) || (name in drop) }
    !skip { print }
    skip && /^\*END/ { skip = 0 }
  } $flow_dir/$eco_input.spef > $kept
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

# REGISTER CLOCK PINS OVER THE SLEW TARGET
# Sign-off holds register clock pins to 150 ps at the typical corner, which this stage does not
# time, and 0.16 ns at the slow corner stands in for it (route-4 read 0.161 ns there for 140.6 ps
# typical). Route-5's first pass left a lone register 450 um from its repeater at 168 ps
# typical. Such a pin moves to the nearest leaf buffer within reach that has a free load, the
# same clock gates above it and an arrival close to the pin's own. Failing that, its driver takes
# the next drive up, or, at the strongest drive, a buffer beside the register. A buffer set
# halfway on route-5 lay on an SRAM and was legalized beside the register, 0.22 ns later than
# the trim had timed it.
set trim_clock_slew   0.160                ;# ns at the slow corner
set trim_leaf_reach   150.0                ;# um from a leaf buffer to the register
set trim_clock_buffer sg13g2_buf_8

proc gate_path {iterm} {
  global clock_gate_cell
  set gates {}
  for {set node [trim_parent $iterm]} {$node ne ""} {set node [trim_parent $node]} {
    set inst [$node getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { lappend gates [$inst getName] }
  }
  return $gates
}

proc pin_slew {iterm} {
  set vertex [lindex [[get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge [list [sta::find_scene slow]] max 0 4]
    if {[string is double -strict $text]} { set slew [expr {max($slew, $text)}] }
  }
  return $slew
}

# Leaf buffer for a register clock pin, or "" where none qualifies
proc nearby_leaf {clock_iterm} {
  global block dbu trim_leaf_reach cts_cluster_size
  lassign [$clock_iterm getAvgXY] ok x y
  set own [$clock_iterm getNet]
  set time [trim_arrival $clock_iterm]
  set gates [gate_path $clock_iterm]
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq $own || [llength [fanout_pins $net]] >= $cts_cluster_size} continue
    lassign [$output getAvgXY] ok x0 y0
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > $trim_leaf_reach || $distance >= $best_distance} continue
    set load [lindex [input_pins $net] 0]
    set load_time [trim_arrival $load]
    if {$load_time eq "" || $load_time > $time + 0.05 || $load_time < $time - 0.15} continue
    if {[gate_path $load] ne $gates} continue
    set best $net
    set best_distance $distance
  }
  return $best
}

set slow_pins {}
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} continue
  if {[pin_slew $clock_iterm] > $trim_clock_slew} { lappend slow_pins $clock_iterm }
}
set moved 0
set upsized 0
set beside 0
foreach clock_iterm $slow_pins {
  set leaf_net [nearby_leaf $clock_iterm]
  if {$leaf_net ne ""} {
    lappend trim_nets [[$clock_iterm getNet] getName] [$leaf_net getName]
    $clock_iterm disconnect
    $clock_iterm connect $leaf_net
    puts "TRIM [[$clock_iterm getInst] getName] clocked from [[[$leaf_net getFirstOutput] getInst] getName]"
    incr moved
    continue
  }
  set driver [[$clock_iterm getNet] getFirstOutput]
  set inst [$driver getInst]
  regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive
  set stronger [[ord::get_db] findMaster $stem[expr {$drive * 2}]]
  if {$stronger ne "NULL"} {
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */[$stronger getName]] 0]
    $inst setPlacementStatus PLACED
    incr upsized
    continue
  }
  lassign [$clock_iterm getAvgXY] ok x y
  incr beside
  lappend trim_nets [[$clock_iterm getNet] getName] clock_slew_${eco_tag}${beside}_net
  insert_buffer -load_pins [list [get_pins [string map {\\ {}} [[$clock_iterm getInst] getName]]/CLK]] \
    -buffer_cell $trim_clock_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_slew_${eco_tag}$beside -net_name clock_slew_${eco_tag}${beside}_net
}
puts "TRIM [llength $slow_pins] register clock pins over $trim_clock_slew ns: $moved moved to a nearby leaf,\
  $upsized drivers sized up, $beside buffers beside the register"

# LATE LEAVES
# On the 120 MHz grade the third pass left one leaf of seven registers 0.08 ns above the rest,
# behind two long clock nets with no delay buffer above it, and a spread of 0.258 ns (run
# efw120-2). In a later pass a leaf buffer whose registers all arrive above the first window
# takes the next drive up, which took 0.054 ns off that leaf.
if {$eco_pass > 3} {
  trim_tree
  set top [expr {$trim(median) + $trim_half_window}]
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} continue
    set times [lmap load [fanout_pins [[$inst findITerm X] getNet]] {trim_arrival $load}]
    if {[llength $times] == 0 || "" in $times || [tcl::mathfunc::min {*}$times] <= $top} continue
    regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive
    set stronger [[ord::get_db] findMaster $stem[expr {$drive * 2}]]
    if {$stronger eq "NULL"} continue
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */[$stronger getName]] 0]
    $inst setPlacementStatus PLACED
    incr sized
  }
  puts [format "TRIM %d late leaf buffers sized up, above %.3f ns" $sized $top]
}
if {[llength $slow_pins] > 0} { trim_parasitics }

# LATE BRANCHES
# Each pin carries the shift applied above it. A delay buffer goes where its whole branch
# stays in the window without it, at the delay that it measures now, and where its driver
# then keeps to the fanout limit.
trim_tree
set low [expr {$trim(median) - $trim_half_window}]
set high [expr {$trim(median) + $trim_half_window}]
puts [format "TRIM registers %.3f to %.3f ns, median %.3f, first window %.3f to %.3f ns" \
  $trim(earliest) $trim(latest) $trim(median) $low $high]
# Tree buffers that an earlier pass made one drive smaller, with their first size
set resized_file $flow_dir/7_trim_resized.txt
set trim_originals [dict create]
if {$eco_pass > 1 && [file exists $resized_file]} {
  set trim_originals [string trim [exec cat $resized_file]]
}
set restored 0
set shift [dict create]
set removed {}
foreach node $trim(order) {
  set up [dict get $trim(up) $node]
  set above [expr {$up eq "" ? 0.0 : [dict get $shift $up]}]
  set inst [$node getInst]
  if {[dict exists $trim_originals [$inst getName]] && [dict get $trim(max) $node] + $above > $high} {
    set sink [dict get $trim(latest_sink) $node]
    set cell [get_cells [string map {\\ {}} [$inst getName]]]
    set smaller [[$inst getMaster] getName]
    sta::worst_slack_cmd max
    set restore_arrival [trim_arrival $sink]
    replace_cell $cell [lindex [get_lib_cells */[dict get $trim_originals [$inst getName]]] 0]
    sta::worst_slack_cmd max
    set gain [expr {$restore_arrival - [trim_arrival $sink]}]
    if {$gain > 0.0 && [dict get $trim(min) $node] + $above - $gain >= $low} {
      dict unset trim_originals [$inst getName]
      set above [expr {$above - $gain}]
      incr restored
    } else {
      replace_cell $cell [lindex [get_lib_cells */$smaller] 0]
    }
  }
  set fanout [expr {[llength [fanout_pins [$node getNet]]] - 1}]
  set delay_buffer [regexp {^clock_(delay|trim)_} [$inst getName]]
  if {$delay_buffer} {
    set fanout [expr {$fanout + [llength [fanout_pins [[$inst findITerm X] getNet]]]}]
  }
  if {$delay_buffer && $fanout <= $cts_cluster_size} {
    set saving [expr {[trim_arrival [$inst findITerm X]] - [trim_arrival $node]}]
    if {[dict get $trim(max) $node] + $above > $high && [dict get $trim(min) $node] + $above - $saving >= $low} {
      lappend removed $inst
      set above [expr {$above - $saving}]
    }
  }
  dict set shift $node $above
}
# A pin whose trim buffer a later pass took out again gets no new chain in the passes that follow,
# and neither does any pin below it.
# On route-7 the estimate put the chain in front of an alignment SRAM's read gate 0.14 ns short of
# extraction, so the buffer went in at pass 1, out at pass 2 and in again at pass 3, where it left
# that branch 0.14 ns over the rest.
set skip_file $flow_dir/7_trim_skip.txt
set skip_pins {}
if {$eco_pass > 1 && [file exists $skip_file]} {
  set skip_pins [split [string trim [exec cat $skip_file]] "\n"]
}
foreach inst $removed {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach load [$output_net getITerms] {
    if {![$load isInputSignal]} continue
    if {[regexp {^clock_trim_} [$inst getName]]} {
      lappend skip_pins [[$load getInst] getName]/[[$load getMTerm] getName]
    }
    $load disconnect
    $load connect $input_net
  }
  lappend trim_nets [$input_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
if {$restored > 0} { puts "TRIM $restored tree buffers back to their first size" }
set skip_pins [lsort -unique $skip_pins]
set file [open $skip_file w]
puts $file [join $skip_pins "\n"]
close $file
trim_parasitics

# EARLY BRANCHES
# A buffer that drives one small pin adds less than trim_first, so the chains fall short rather
# than over, and later rounds top them up from the new times. The window stays where the first
# round put it.
trim_tree
set high [expr {max($high, $trim(latest))}]
set low [expr {$high - $trim_window}]
puts [format "TRIM %d delay buffers removed, registers %.3f to %.3f ns, second window %.3f to %.3f ns, %d pins without new chains" \
  [llength $removed] $trim(earliest) $trim(latest) $low $high [llength $skip_pins]]
# SMALLER STEPS
# A chain's first buffer adds trim_first, as much as the whole window, so a branch whose
# registers already span part of the window takes no chain at its head, and the chains fall
# apart into one for each leaf below it. Such a branch is first slowed by the next smaller drive
# of the tree buffer at its head. Its wires stay as extracted, so the change is timed on them at
# the branch's latest register, since the weaker drive's slower edge delays every stage below
# it too. It is kept only where that register stays under the window's top and every load of
# the buffer under the register slew limit.
proc slower_buffer {node room} {
  global trim_clock_slew trim_resized
  set inst [$node getInst]
  if {![regexp {^clock_(leaf|node|repeater)_} [$inst getName]]} { return 0.0 }
  if {![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive] || $drive <= 2} { return 0.0 }
  set weaker [[ord::get_db] findMaster $stem[expr {$drive / 2}]]
  if {$weaker eq "NULL"} { return 0.0 }
  global trim
  set output [$inst findITerm X]
  set sink [dict get $trim(latest_sink) $node]
  sta::worst_slack_cmd max
  set before [trim_arrival $sink]
  set original [[$inst getMaster] getName]
  set cell [get_cells [string map {\\ {}} [$inst getName]]]
  replace_cell $cell [lindex [get_lib_cells */[$weaker getName]] 0]
  sta::worst_slack_cmd max
  set shift [expr {[trim_arrival $sink] - $before}]
  set slew_ok 1
  foreach load [fanout_pins [$output getNet]] {
    if {[pin_slew $load] > $trim_clock_slew} { set slew_ok 0 }
  }
  if {$shift <= 0.0 || $shift > $room || !$slew_ok} {
    replace_cell $cell [lindex [get_lib_cells */$original] 0]
    return 0.0
  }
  incr trim_resized
  if {![dict exists $::trim_originals [$inst getName]]} { dict set ::trim_originals [$inst getName] $original }
  return $shift
}
set trim_resized 0

set added 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set shift [dict create]
  set blocked [dict create]
  set added_before $added
  set resized_before $trim_resized
  foreach node $trim(order) {
    set up [dict get $trim(up) $node]
    set above [expr {$up eq "" ? 0.0 : [dict get $shift $up]}]
    set early [expr {[dict get $trim(min) $node] + $above}]
    set late [expr {[dict get $trim(max) $node] + $above}]
    set count 0
    set skipped [expr {"[[$node getInst] getName]/[[$node getMTerm] getName]" in $skip_pins}]
    if {$up ne "" && [dict get $blocked $up]} { set skipped 1 }
    dict set blocked $node $skipped
    if {$trim_resize && $early < $low && ![trim_fixed $node] && !$skipped} {
      set step [slower_buffer $node [expr {$high - $late}]]
      set above [expr {$above + $step}]
      set early [expr {$early + $step}]
      set late [expr {$late + $step}]
    }
    if {$early < $low && $high - $late >= $trim_first && ![trim_fixed $node] && !$skipped} {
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
        set name clock_trim_${eco_tag}[incr added]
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
  if {$added == $added_before && $trim_resized == $resized_before} break
  trim_parasitics
  trim_tree
  puts [format "TRIM round %d: %d delay buffers added, %d tree buffers one drive smaller, registers %.3f to %.3f ns, wires of changed nets estimated" \
    $round [expr {$added - $added_before}] [expr {$trim_resized - $resized_before}] $trim(earliest) $trim(latest)]
}
set file [open $resized_file w]
puts $file $trim_originals
close $file
