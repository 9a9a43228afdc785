set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/4_scan.odb
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUFFERS ON CLOCK NETS
# Repair in the earlier stages buffered the long clock nets as if they carried data. Those
# buffers go, so that the tree below sees every sink.
set buffers {}
foreach port {clk s_axil_aclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "CTS removing [llength $buffers] buffers from the clock nets"
if {[llength $buffers] > 0} {
  remove_buffers {*}[get_cells $buffers]
}

# MACRO KEEP-OUT
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($cts_macro_clearance * $dbu)}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Point moved off the macros, in DBU
proc open_point {x y} {
  global macro_boxes core dbu
  set start_x $x
  set start_y $y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set gaps [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x $x0 }
      1 { set x $x1 }
      2 { set y $y0 }
      3 { set y $y1 }
    }
  }

  # Two SRAMs that face each other across a gap narrower than twice the clearance push a point
  # from one keep-out into the other, and legalization then has no row within reach. Such a
  # point goes to the nearest keep-out edge that lies on no macro.
  if {[on_macro $x $y]} {
    set best {}
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      foreach point [list [list $x0 $start_y] [list $x1 $start_y] [list $start_x $y0] [list $start_x $y1]] {
        lassign $point px py
        if {[on_macro $px $py]} continue
        set distance [expr {abs($px - $start_x) + abs($py - $start_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
      }
    }
    lassign $best distance x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4 * $dbu)}]
  return [list $x $y]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Buffer and its output clock net
# The net's name differs from the buffer's, since Verilator rejects a netlist where an
# instance and a wire share a name.
proc clock_buffer {prefix master x y} {
  global block buffer_count
  set name ${prefix}_[incr buffer_count]
  lassign [open_point $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set buffer_count 0

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

proc move_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Leaf clusters by halving
proc split_pins {iterms count span} {
  if {[llength $iterms] <= 1} { return [list $iterms] }
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $count && $width + $height <= $span} { return [list $iterms] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [pin_xy $iterm] $axis] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [split_pins [lrange $sorted $half end] $count $span]]
}

# Connection with repeaters
# A pin beyond the stub length gets a chain of repeaters, the first beside the driver, so
# that a driver only ever sees short stubs.
proc attach {net x y iterms} {
  global cts_stub_length cts_buffer_distance cts_trunk_buffer dbu
  foreach iterm $iterms {
    lassign [pin_xy $iterm] to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set from $net
    if {$length > $cts_stub_length * $dbu} {
      set stages [expr {int(ceil(double($length) / ($cts_buffer_distance * $dbu)))}]
      for {set k 0} {$k < $stages} {incr k} {
        set repeater [clock_buffer clock_repeater $cts_trunk_buffer \
          [expr {$x + round(double($to_x - $x) * $k / $stages)}] [expr {$y + round(double($to_y - $y) * $k / $stages)}]]
        [$repeater findITerm A] connect $from
        set from [output_net $repeater]
      }
    }
    move_to $iterm $from
  }
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$master getName] ne $::clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Tree of one driver
# Each SRAM clock pin gets a buffer of its own, so that a delay chain never has to drive the
# macro pin itself.
proc build_tree {net x y sinks} {
  global cts_cluster_size cts_cluster_diameter cts_leaf_buffer cts_sram_buffer cts_trunk_buffer cts_region_span cts_stub_length dbu
  if {[llength $sinks] == 0} return
  set registers [lmap iterm $sinks {expr {[is_register_clock $iterm] ? $iterm : [continue]}}]
  set taps [lmap iterm $sinks {expr {[is_register_clock $iterm] ? [continue] : $iterm}}]
  foreach iterm $taps {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set leaf [clock_buffer clock_leaf $cts_sram_buffer {*}[pin_xy $iterm]]
    move_to $iterm [output_net $leaf]
    lset taps [lsearch -exact $taps $iterm] [$leaf findITerm A]
  }
  set span [expr {round($cts_cluster_diameter * $dbu)}]
  set parts [expr {[llength $registers] > 0 ? [split_pins $registers $cts_cluster_size $span] : {}}]
  if {[llength $taps] == 0 && [llength $parts] == 1} {
    lassign [centroid $registers] to_x to_y
    if {abs($to_x - $x) + abs($to_y - $y) <= $span} {
      foreach iterm $registers { move_to $iterm $net }
      return
    }
  }
  # A lone register joins the nearest leaf with room within twice the leaf size, so that it
  # does not hang a stage above its neighbours and take a delay chain of its own.
  set lone [lmap part $parts {expr {[llength $part] == 1 ? [lindex $part 0] : [continue]}}]
  set parts [lmap part $parts {expr {[llength $part] > 1 ? $part : [continue]}}]
  set middles [lmap part $parts {centroid $part}]
  foreach iterm $lone {
    lassign [pin_xy $iterm] pin_x pin_y
    set best -1
    set best_distance [expr {2 * $span}]
    for {set k 0} {$k < [llength $parts]} {incr k} {
      if {[llength [lindex $parts $k]] >= $cts_cluster_size} continue
      lassign [lindex $middles $k] middle_x middle_y
      set distance [expr {abs($middle_x - $pin_x) + abs($middle_y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    if {$best < 0} {
      lappend parts [list $iterm]
      lappend middles [list $pin_x $pin_y]
    } else {
      lset parts $best [concat [lindex $parts $best] [list $iterm]]
    }
  }
  foreach part $parts {
    set leaf [clock_buffer clock_leaf $cts_leaf_buffer {*}[centroid $part]]
    foreach iterm $part { move_to $iterm [output_net $leaf] }
    lappend taps [$leaf findITerm A]
  }

  # Regions, each with a tree of its own from its middle, and the regions' roots joined
  # by the shortest paths from the driver
  set regions [split_regions $taps [expr {round($cts_region_span * $dbu)}]]
  lassign [box_middle $taps] to_x to_y
  if {[llength $regions] == 1 && abs($to_x - $x) + abs($to_y - $y) <= $cts_stub_length * $dbu} {
    region_tree $net $x $y $taps
    return
  }
  set heads {}
  foreach region $regions {
    if {[llength $region] == 1} {
      lappend heads [lindex $region 0]
      continue
    }
    set node [clock_buffer clock_node $cts_trunk_buffer {*}[box_middle $region]]
    region_tree [output_net $node] {*}[pin_xy [$node findITerm A]] $region
    lappend heads [$node findITerm A]
  }
  grow_tree $net $x $y $heads
}

# Parts by repeated halving
proc halve_pins {iterms levels} {
  if {$levels == 0 || [llength $iterms] <= 1} { return [list $iterms] }
  lassign [pin_box $iterms] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [pin_xy $iterm] $axis] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  incr levels -1
  return [concat [halve_pins [lrange $sorted 0 [expr {$half - 1}]] $levels] \
    [halve_pins [lrange $sorted $half end] $levels]]
}

proc pin_box {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_middle {iterms} {
  lassign [pin_box $iterms] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc box_span {iterms} {
  lassign [pin_box $iterms] x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# Halvings that leave parts of about eight taps, at most three
proc part_levels {count} {
  set levels 1
  while {$levels < 3 && $count > 8 * (1 << $levels)} { incr levels }
  return $levels
}

# Nodes from the top down
# A node sits at the point of its part's box nearest to the driver, not at the middle of the
# part, so that no path turns back. Nodes at the middle put detours of up to 1 mm into the
# paths to the far side of a part.
proc grow_tree {net x y taps} {
  global cts_trunk_buffer
  if {[llength $taps] <= 8} {
    attach $net $x $y $taps
    return
  }
  set heads {}
  foreach part [halve_pins $taps [part_levels [llength $taps]]] {
    if {[llength $part] == 1} {
      lappend heads [lindex $part 0]
      continue
    }
    set xs [lmap iterm $part {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $part {lindex [pin_xy $iterm] 1}]
    set node_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set node_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set node [clock_buffer clock_node $cts_trunk_buffer $node_x $node_y]
    grow_tree [output_net $node] {*}[pin_xy [$node findITerm A]] $part
    lappend heads [$node findITerm A]
  }
  attach $net $x $y $heads
}

# Region trees
# Inside a region every node sits at the middle of its part's box, so that the paths to the
# far edges of sibling parts are of nearly equal length and the leaves of a region arrive
# together. Delay that a region still needs is then added once, in front of its root.
proc grow_middle {net x y taps} {
  global cts_node_buffer
  if {[llength $taps] <= 8} {
    attach $net $x $y $taps
    return
  }
  set heads {}
  foreach part [halve_pins $taps [part_levels [llength $taps]]] {
    if {[llength $part] == 1} {
      lappend heads [lindex $part 0]
      continue
    }
    set node [clock_buffer clock_node $cts_node_buffer {*}[box_middle $part]]
    grow_middle [output_net $node] {*}[pin_xy [$node findITerm A]] $part
    lappend heads [$node findITerm A]
  }
  attach $net $x $y $heads
}

proc is_gate_input {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell}]
}

# Nested gates hang on the region's root beside the head of the leaves' tree, since a gate and
# its buffer take about as long as that head and one node. The balance then delays whichever
# side is early. Eight or more gates get a tree of their own.
proc region_tree {net x y taps} {
  global cts_trunk_buffer
  set gate_taps [lmap iterm $taps {expr {[is_gate_input $iterm] ? $iterm : [continue]}}]
  set leaf_taps [lmap iterm $taps {expr {[is_gate_input $iterm] ? [continue] : $iterm}}]
  if {[llength $gate_taps] == 0 || [llength $leaf_taps] == 0} {
    grow_middle $net $x $y $taps
    return
  }
  set node [clock_buffer clock_node $cts_trunk_buffer $x $y]
  [$node findITerm A] connect $net
  grow_middle [output_net $node] $x $y $leaf_taps
  if {[llength $gate_taps] < 8} {
    attach $net $x $y $gate_taps
    return
  }
  set node [clock_buffer clock_node $cts_trunk_buffer $x $y]
  [$node findITerm A] connect $net
  grow_middle [output_net $node] $x $y $gate_taps
}

# Regions by halving
proc split_regions {iterms span} {
  if {[llength $iterms] <= 1 || [box_span $iterms] <= $span} { return [list $iterms] }
  return [concat {*}[lmap part [halve_pins $iterms 1] {split_regions $part $span}]]
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# ROOT
# The root gates sit in a row under the clk pin, one buffer below it. Placed at the middle of
# their loads, the gates whose registers spread over the die put a detour of up to 1 mm into
# their far paths.
set pin_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [expr {[$core yMax] - round(2 * $row_height * $dbu)}]
set index 0
foreach gate $root_gates {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    puts stderr "CTS no root gate $gate"
    exit 1
  }
  $inst setLocation [expr {$pin_x + round(($index - 3.5) * $cts_root_gate_pitch * $dbu)}] \
    [expr {$pin_y - round(2 * $row_height * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}

# ENABLE DRIVERS BESIDE THEIR ROOT GATE
# A root gate's enable can carry a port straight through one gate (s_axis_tvalid into the
# interface gate). Placed between the pins and the gate, that gate drove the long wire itself,
# 0.84 ns at 8.333 ns (run efw120-1), so it goes beside its root gate and repair buffers the
# wires into it.
foreach gate $enable_beside_gates {
  set inst [$block findInst $gate]
  set driver [[[$inst findITerm GATE] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts stderr "CTS no enable driver at $gate"
    exit 1
  }
  set location [$inst getLocation]
  [$driver getInst] setLocation [lindex $location 0] [expr {[lindex $location 1] - round($row_height * $dbu)}]
  [$driver getInst] setPlacementStatus PLACED
  puts "CTS [[$driver getInst] getName] beside $gate"
}

set pin_sinks [input_pins $pin_net]
foreach iterm $pin_sinks { $iterm disconnect }
set gate_inputs [lmap gate $root_gates {[$block findInst $gate] findITerm CLK}]
set others [lmap iterm $pin_sinks {expr {$iterm in $gate_inputs ? [continue] : $iterm}}]
for {set first 0} {$first < [llength $gate_inputs]} {incr first 4} {
  set node [clock_buffer clock_root $cts_trunk_buffer [expr {$pin_x + $first * $dbu}] $pin_y]
  [$node findITerm A] connect $pin_net
  attach [output_net $node] $pin_x $pin_y [lrange $gate_inputs $first [expr {$first + 3}]]
}
if {[llength $others] > 0} {
  set node [clock_buffer clock_root $cts_trunk_buffer $pin_x $pin_y]
  [$node findITerm A] connect $pin_net
  build_tree [output_net $node] $pin_x $pin_y $others
}

# CLOCK GATES
set gates {}
foreach port {clk s_axil_aclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $clock_gate_cell} {
        lappend gates $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match clock_* [$inst getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
}
# Each gate below the root moves to the middle of its sinks' box, where its own tree starts.
# Placement had left some beside a few of their registers, with the rest up to 1.5 mm away.
foreach gate $gates {
  if {[$gate getName] in $root_gates} continue
  set sinks [input_pins [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} continue
  $gate setLocation {*}[open_point {*}[box_middle $sinks]]
}

# A gate's output is too weak for any length of net, so each gate drives one buffer beside
# it, and its tree hangs on that buffer.
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks [input_pins $net]
  foreach iterm $sinks { $iterm disconnect }
  lassign [$gate getLocation] x y
  set master [expr {[$gate getName] in $root_gates ? $cts_gate_buffer : $cts_nested_buffer}]
  set buffer [clock_buffer clock_gate $master $x $y]
  [$buffer findITerm A] connect $net
  build_tree [output_net $buffer] $x $y $sinks
}

# AXI4-LITE ROOT
set axil_net [[$block findBTerm s_axil_aclk] getNet]
set axil_box [[lindex [[$block findBTerm s_axil_aclk] getBPins] 0] getBBox]
set axil_sinks [lmap iterm [input_pins $axil_net] {
  expr {[string match clock_* [[$iterm getInst] getName]] ? [continue] : $iterm}
}]
foreach iterm $axil_sinks { $iterm disconnect }
set node [clock_buffer clock_root $cts_trunk_buffer [$axil_box xMin] $pin_y]
[$node findITerm A] connect $axil_net
build_tree [output_net $node] [$axil_box xMin] $pin_y $axil_sinks

# SHORT NODES
# A node whose loads lie within cts_short_node of each other needs no more than the smaller
# buffer.
set smaller 0
foreach inst [$block getInsts] {
  if {![string match clock_node_* [$inst getName]] || [[$inst getMaster] getName] ne $cts_trunk_buffer} continue
  set loads [input_pins [output_net $inst]]
  if {[box_span [concat $loads [list [$inst findITerm X]]]] > $cts_short_node * $dbu} continue
  $inst swapMaster [[ord::get_db] findMaster $cts_node_buffer]
  incr smaller
}
puts "CTS $smaller nodes take $cts_node_buffer"

# CLOCK NET TYPE
# The fanout check below reads the net type, so every net of the tree is marked.
foreach port {clk s_axil_aclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    $net setSigType CLOCK
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match clock_* [$inst getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
}
puts "CTS [llength $gates] clock gates, $buffer_count tree buffers"
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# LEAF SLEW
# Register clock pins must stay under 150 ps at the typical corner. Slews on the short leaf
# nets hardly fall from the slow corner to the typical one, so a leaf is upsized once its
# pins pass cts_leaf_slew at the slow corner.
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set text [$vertex slew_scenes_string rise [list [sta::find_scene slow]] max 0 4]
  return [expr {[string is double -strict $text] ? $text : 1.0}]
}

proc leaf_slews {} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} continue
    set slew [pin_slew $pin]
    set name [$driver getName]
    if {![dict exists $slews $name] || [dict get $slews $name] < $slew} { dict set slews $name $slew }
  }
  return $slews
}

sta::worst_slack_cmd max
set upsized 0
foreach round {1 2} {
  set count 0
  dict for {name slew} [leaf_slews] {
    if {$slew <= $cts_leaf_slew} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set stronger [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 {}} $master]
    if {$stronger eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr count
  }
  if {$count == 0} break
  incr upsized $count
  detailed_placement
  estimate_parasitics -placement
}
set worst_slew [tcl::mathfunc::max {*}[dict values [leaf_slews]]]
puts [format "CTS %d leaves upsized, worst register clock slew %.3f ns at the slow corner" $upsized $worst_slew]

# BALANCE
# Every register is brought up to the balance target at the slow corner, and every SRAM clock pin
# to its group's lead ahead of the core register mean. A delay chain goes in front of the highest
# pin whose whole subtree is early. The root gates and the buffers above them take none, which
# would put a root gate deeper than root_gate_levels.
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

proc arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times { return [expr {[dict get $corners slow] * 1e9}] }
  return nan
}

# Register arrivals by domain, slow corner
proc register_times {} {
  set times {}
  foreach clock {core_clk axil_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict set times $clock [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return $times
}

# Clock input or port above a pin
proc parent_of {node} {
  if {[string match *dbBTerm $node]} { return "" }
  set net [$node getNet]
  set ports [$net getBTerms]
  if {[llength $ports] > 0} { return [lindex $ports 0] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    return $input
  }
  return ""
}

# FREE SITES FOR DELAY CHAINS
# A chain is placed on free sites near its pin, up to eight buffers abreast in one row. Left on
# top of the crowded rows under the clk pin, the chain buffers were spread by legalization over
# up to 100 um, and each then added 0.15 to 0.18 ns in place of 0.10 ns, so that the chains in
# front of the root gates' buffers overshot by up to 0.35 ns.
proc row_occupancy {} {
  global block rows bottoms occupied
  set rows {}
  set occupied {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    dict set occupied [$box yMin] {}
  }
  set bottoms [lsort -integer [dict keys $rows]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set first [lsearch -integer -sorted -bisect $bottoms [$box yMin]]
    for {set k [expr {max($first, 0)}]} {$k < [llength $bottoms]} {incr k} {
      set bottom [lindex $bottoms $k]
      if {$bottom >= [$box yMax]} break
      dict lappend occupied $bottom [list [$box xMin] [$box xMax]]
    }
  }
  foreach bottom $bottoms {
    dict set occupied $bottom [lsort -integer -index 0 [dict get $occupied $bottom]]
  }
}

# Nearest free run of a given width, in DBU, as its lower left corner and orientation
proc free_run {x y width} {
  global rows bottoms occupied dbu
  set reach [expr {150 * $dbu}]
  set best ""
  set best_cost inf
  set nearest [expr {max(0, [lsearch -integer -sorted -bisect $bottoms $y])}]
  for {set step 0} {$step < 2 * [llength $bottoms]} {incr step} {
    set index [expr {$nearest + ($step % 2 == 0 ? $step / 2 : -($step + 1) / 2)}]
    if {$index < 0 || $index >= [llength $bottoms]} continue
    set bottom [lindex $bottoms $index]
    if {abs($bottom - $y) > $reach} break
    if {abs($bottom - $y) >= $best_cost} continue
    lassign [dict get $rows $bottom] row_min row_max orient site
    set intervals [dict get $occupied $bottom]
    set start [lsearch -integer -sorted -index 0 -bisect $intervals [expr {$x - $reach}]]
    set edge [expr {max($row_min, $x - $reach)}]
    if {$start > 0} { set edge [expr {max($edge, [lindex $intervals [expr {$start - 1}] 1])}] }
    foreach interval [concat [lrange $intervals [expr {max($start, 0)}] end] [list [list $row_max $row_max]]] {
      lassign $interval left right
      set gap_start [expr {$row_min + int(ceil(double($edge - $row_min) / $site)) * $site}]
      if {$left - $gap_start >= $width} {
        set at [expr {min(max($x, $gap_start), $left - $width)}]
        set at [expr {$row_min + (($at - $row_min) / $site) * $site}]
        set cost [expr {abs($at - $x) + abs($bottom - $y)}]
        if {$cost < $best_cost && abs($at - $x) <= $reach} {
          set best_cost $cost
          set best [list $at $bottom $orient]
        }
      }
      set edge [expr {max($edge, $right)}]
      if {$left > $x + $reach} break
    }
  }
  return $best
}

proc occupy {x y width} {
  global occupied
  dict set occupied $y [lsort -integer -index 0 [concat [dict get $occupied $y] [list [list $x [expr {$x + $width}]]]]]
}

proc delay_chain {node count} {
  global clock_delay_buffer dbu
  if {[string match *dbBTerm $node]} {
    set net [$node getNet]
    set loads [input_pins $net]
    set box [[lindex [$node getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    set net [$node getNet]
    set loads [list $node]
    lassign [[$node getInst] getLocation] x y
  }
  set width [[[ord::get_db] findMaster $clock_delay_buffer] getWidth]
  foreach iterm $loads { $iterm disconnect }
  for {set k 0} {$k < $count} {incr k} {
    if {$k % 8 == 0} {
      set run [free_run $x $y [expr {min(8, $count - $k) * $width}]]
    }
    set buffer [clock_buffer clock_delay $clock_delay_buffer $x $y]
    if {$run ne ""} {
      lassign $run run_x run_y orient
      $buffer setOrient $orient
      $buffer setLocation $run_x $run_y
      occupy $run_x $run_y $width
      set x [expr {$run_x + $width}]
      set y $run_y
      lset run 0 $x
    }
    [$buffer findITerm A] connect $net
    set net [output_net $buffer]
  }
  foreach iterm $loads { $iterm connect $net }
}

# Pins that take no chain
proc fixed_node {node} {
  global root_gates
  if {[string match *dbBTerm $node]} { return [expr {[$node getName] eq "clk"}] }
  set inst [$node getInst]
  if {[[$inst getMaster] isBlock] || [$inst getName] in $root_gates} { return 1 }
  set ports [[$node getNet] getBTerms]
  return [expr {[llength $ports] > 0 && [[lindex $ports 0] getName] eq "clk"}]
}

proc latest_register {} {
  set all {}
  dict for {clock pins} [register_times] { lappend all {*}[dict values $pins] }
  return [tcl::mathfunc::max {*}$all]
}

proc balance_round {latest} {
  global srams cts_delay_step cts_delay_first
  row_occupancy
  set times [register_times]
  set slack {}
  dict for {clock pins} $times {
    dict for {iterm time} $pins { dict set slack $iterm [expr {$latest - $time}] }
  }
  set core [dict values [dict get $times core_clk]]
  set core_mean [expr {[tcl::mathop::+ {*}$core] / [llength $core]}]
  foreach sram $srams {
    set iterm [$sram findITerm A_CLK]
    set lead [dict get [sram_group [[$sram getMaster] getName]] lead]
    dict set slack $iterm [expr {$core_mean - $lead - [arrival $iterm]}]
  }

  # Least slack below each pin
  set least {}
  set parent {}
  dict for {iterm value} $slack {
    set node $iterm
    while {$node ne ""} {
      if {[dict exists $least $node] && [dict get $least $node] <= $value} break
      dict set least $node $value
      if {![dict exists $parent $node]} { dict set parent $node [parent_of $node] }
      set node [dict get $parent $node]
    }
  }
  set depth {}
  foreach node [dict keys $least] {
    set level 0
    for {set up [dict get $parent $node]} {$up ne ""} {set up [dict get $parent $up]} { incr level }
    lappend depth [list $level $node]
  }

  # Chains from the top down
  # A chain aims 8% short of the gap, since long chains came out slower than their buffer
  # count times cts_delay_step, and a chain cannot be taken back. The next round tops it up.
  # The pins below a chain count it as closing its whole gap. Counted at its nominal delay, the
  # held-back 8% went into a second chain one level down in the same round.
  set applied {}
  set added 0
  foreach item [lsort -integer -index 0 $depth] {
    set node [lindex $item 1]
    set up [dict get $parent $node]
    set above [expr {$up eq "" ? 0.0 : [dict get $applied $up]}]
    set count 0
    if {![fixed_node $node]} {
      set count [expr {max(0, int(floor(0.92 * ([dict get $least $node] - $above - $cts_delay_first) / $cts_delay_step + 0.2)))}]
    }
    if {$count > 0} {
      delay_chain $node $count
      set above [dict get $least $node]
      incr added $count
    }
    dict set applied $node $above
  }
  return $added
}

proc domain_report {} {
  global srams
  set times [register_times]
  set lines {}
  dict for {clock pins} $times {
    set values [dict values $pins]
    set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "CTS %-8s registers %5d  mean %.3f  min %.3f  max %.3f ns" $clock [llength $values] \
      $mean($clock) [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set leads {}
  foreach sram $srams {
    dict lappend leads [[$sram getMaster] getName] [expr {$mean(core_clk) - [arrival [$sram findITerm A_CLK]]}]
  }
  dict for {macro values} $leads {
    lappend lines [format "CTS SRAM clock pins of %s lead by %.3f to %.3f ns (target %.2f)" $macro \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get [sram_group $macro] lead]]
  }
  return [join $lines "\n"]
}

# Arrivals under each root gate, and the stages to the latest register
proc gate_report {} {
  global root_gates
  set times [register_times]
  set lines {}
  set groups {}
  set latest_time -inf
  dict for {clock pins} $times {
    dict for {iterm time} $pins {
      set group $clock
      for {set node [parent_of $iterm]} {$node ne "" && ![string match *dbBTerm $node]} {set node [parent_of $node]} {
        if {[[$node getInst] getName] in $root_gates} {
          set group [[$node getInst] getName]
          break
        }
      }
      dict lappend groups $group $time
      if {$time > $latest_time} {
        set latest_time $time
        set latest $iterm
      }
    }
  }
  dict for {group values} $groups {
    lappend lines [format "CTS %-22s registers %5d  min %.3f  mean %.3f  max %.3f ns" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  for {set node $latest} {$node ne "" && ![string match *dbBTerm $node]} {set node [parent_of $node]} {
    set inst [$node getInst]
    lassign [$inst getLocation] x y
    lappend lines [format "CTS   %-40s %-16s %8.1f %8.1f  %.3f ns" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [arrival $node]]
  }
  return [join $lines "\n"]
}

# SHORTER LATE PATHS
# The repeater beside a driver keeps long stubs off it, but on the path to the latest register
# it costs up to 0.09 ns. Such repeaters are taken out of the latest path one at
# a time, and each stays out only if the latest arrival falls by at least 5 ps. Its driver
# then takes the first stretch itself.
proc latest_clock_pin {} {
  set latest ""
  set time -inf
  dict for {clock pins} [register_times] {
    dict for {iterm value} $pins {
      if {$value > $time} {
        set time $value
        set latest $iterm
      }
    }
  }
  return [list $latest $time]
}

proc beside_repeaters {iterm} {
  global dbu
  set found {}
  for {set node [parent_of $iterm]} {$node ne "" && ![string match *dbBTerm $node]} {set node [parent_of $node]} {
    set inst [$node getInst]
    if {![string match clock_repeater_* [$inst getName]]} continue
    set up [parent_of $node]
    if {$up eq "" || [string match *dbBTerm $up]} continue
    lassign [$inst getLocation] x y
    lassign [[$up getInst] getLocation] up_x up_y
    if {abs($x - $up_x) + abs($y - $up_y) <= 30 * $dbu} { lappend found $inst }
  }
  return $found
}

# Repeater out of its path, its loads on its input net
proc bypass {repeater} {
  set input [$repeater findITerm A]
  set net [$input getNet]
  set loads [input_pins [output_net $repeater]]
  $input disconnect
  foreach iterm $loads { move_to $iterm $net }
  return [list $net $loads]
}

proc restore {repeater net loads} {
  set output [output_net $repeater]
  foreach iterm $loads { move_to $iterm $output }
  [$repeater findITerm A] connect $net
}

lassign [latest_clock_pin] latest_pin latest
set first_latest $latest
set tried {}
set dropped {}
for {set round 1} {$round <= $cts_shorten_rounds} {incr round} {
  set candidates [lmap inst [beside_repeaters $latest_pin] {expr {$inst in $tried ? [continue] : $inst}}]
  if {[llength $candidates] == 0} break
  set repeater [lindex $candidates 0]
  lappend tried $repeater
  lassign [bypass $repeater] net loads
  estimate_parasitics -placement
  lassign [latest_clock_pin] pin time
  if {$time < $latest - 0.005} {
    lappend dropped $repeater
    set latest_pin $pin
    set latest $time
  } else {
    restore $repeater $net $loads
    estimate_parasitics -placement
  }
}
foreach repeater $dropped {
  set net [output_net $repeater]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
}
estimate_parasitics -placement
puts [format "CTS %d of %d repeaters beside their driver dropped from late paths, latest register %.3f to %.3f ns" \
  [llength $dropped] [llength $tried] $first_latest $latest]

# FASTER LATE PATHS
# The balance target follows the latest register, so every register pays for the slowest path.
# Each tree buffer on the latest path takes the next drive up in turn, and keeps it only if the
# latest arrival falls by at least 5 ps.
proc late_path_buffers {iterm} {
  set found {}
  for {set node [parent_of $iterm]} {$node ne "" && ![string match *dbBTerm $node]} {set node [parent_of $node]} {
    set inst [$node getInst]
    if {![string match clock_* [$inst getName]]} continue
    if {[regexp {^sg13g2_buf_(2|4|8)$} [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

set faster_latest $latest
set sized_up {}
set tried {}
for {set round 1} {$round <= $cts_faster_rounds} {incr round} {
  set candidates [lmap inst [late_path_buffers $latest_pin] {expr {$inst in $tried ? [continue] : $inst}}]
  if {[llength $candidates] == 0} break
  set inst [lindex $candidates 0]
  lappend tried $inst
  set master [[$inst getMaster] getName]
  regexp {_([0-9]+)$} $master -> drive
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {2 * $drive}]]
  estimate_parasitics -placement
  lassign [latest_clock_pin] pin time
  if {$time < $latest - 0.005} {
    lappend sized_up $inst
    set latest_pin $pin
    set latest $time
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
  }
}
if {[llength $sized_up] > 0} {
  detailed_placement
  estimate_parasitics -placement
  lassign [latest_clock_pin] latest_pin latest
}
puts [format "CTS %d of %d tree buffers on late paths one drive up, latest register %.3f to %.3f ns" \
  [llength $sized_up] [llength $tried] $faster_latest $latest]

# The target sits cts_balance_margin below the latest register. Those few registers stay that
# much late, inside the spread limit, and every other branch takes that much less delay, which
# keeps the mean insertion under tree_insertion_max.
puts [domain_report]
puts [gate_report]
set target [expr {[latest_register] - $cts_balance_margin}]
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
  set added [balance_round $target]
  puts [format "CTS balance round %d: %d delay buffers towards %.3f ns" $round $added $target]
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts [domain_report]

# FIXED TREE
# The tree keeps its places from here on, and hold buffers and later stages are legalized
# around it. Around a free tree, the hold buffers moved delay buffers by up to 120 um and
# made the axil_clk registers 0.13 ns later.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || [[$inst getMaster] getName] eq $clock_gate_cell} {
    $inst setPlacementStatus FIRM
  }
}

# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched again in tree order, so that most scan hops stay under one leaf
# buffer and the rest go to a neighbouring leaf. Counts and lengths stay as in the scan stage.
proc scan_order {net} {
  set flops {}
  set inputs [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} [input_pins $net]]
  foreach iterm $inputs {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend flops {*}[scan_order [$output getNet]]
  }
  return $flops
}

# A chain must not end on a reset synchronizer's first stage, whose output would then reach
# a scan_out port, nor on a flop whose output net is already a port.
proc bad_end {inst} {
  if {[regexp {^u_sync_(core|axil)\.sample_n} [$inst getName]]} { return 1 }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] > 0}]
}

set chains {}
set index 0
foreach {clock count} $scan_chains {
  set port [dict get {core_clk clk axil_clk s_axil_aclk} $clock]
  set ordered [scan_order [[$block findBTerm $port] getNet]]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($total * ($chain + 1)) / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    set last [expr {[llength $members] - 1}]
    for {set k $last} {$k > 0 && [bad_end [lindex $members $k]]} {incr k -1} {}
    if {$k != $last} {
      set swap [lindex $members $k]
      lset members $k [lindex $members $last]
      lset members $last $swap
    }
    if {[llength $members] > $scan_max_length || [bad_end [lindex $members end]]} {
      puts stderr "CTS scan chain $index of $clock: [llength $members] flops, no clean end"
      exit 1
    }
    lappend chains [list $index $clock $members]
    incr index
  }
}

# Every scan input comes off its net, and the buffers that repair put on the old scan hops,
# now without loads, go. The port buffers stay.
foreach chain $chains {
  foreach inst [lindex $chain 2] { [$inst findITerm SCD] disconnect }
}
foreach chain $chains {
  [[$block findInst scan_out_buffer_[lindex $chain 0]] findITerm A] disconnect
}
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match scan_*_buffer_* [$inst getName]] || [string match spare_g* [$inst getName]]} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [input_pins $net]] > 0 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}
set hops 0
set shared 0
foreach chain $chains {
  lassign $chain index clock members
  set previous [[[$block findInst scan_in_buffer_$index] findITerm X] getNet]
  set leaf ""
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$leaf ne ""} {
      incr hops
      if {$clock_net eq $leaf} { incr shared }
    }
    set leaf $clock_net
  }
  [[$block findInst scan_out_buffer_$index] findITerm A] connect $previous
}
puts "CTS scan chains restitched: $shared of $hops hops under one leaf, $removed unloaded buffers removed"

set file [open $flow_dir/scan_chains.txt w]
puts $file [format "%-6s %-9s %6s  %-40s %s" chain domain length first last]
foreach chain $chains {
  lassign $chain index clock members
  puts $file [format "%-6d %-9s %6d  %-40s %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $file
puts [exec cat $flow_dir/scan_chains.txt]
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean arrival at the registers, so the SDC is read again now
# that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Legalizing the hold buffers cost up to 72 ps of hold, so hold is repaired a second time on
# the legal placement.
foreach pass {1 2} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    write_db $flow_dir/5_cts_failed.odb
    puts stderr "CTS hold repair: $message"
    exit 1
  }
  detailed_placement
  estimate_parasitics -placement
}
if {$mirror_by_name} {
  source [file join [file dirname [info script]] mirror_cells.tcl]
  mirror_cells
} else {
  optimize_mirroring
}
check_placement -verbose

# ROOT GATE DEPTH AND CLOCK FANOUT
# Checked after repair, which can add buffers on the way to a gate.
proc clock_fanout_misses {} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads > 8} { lappend misses "[$net getName] $loads" }
  }
  return $misses
}

foreach gate $root_gates {
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  set levels 0
  while {[llength [$net getBTerms]] == 0 && $levels < 20} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set net [[$driver findITerm A] getNet]
    incr levels
  }
  puts "CTS $gate is $levels levels below the clk pin"
  if {$levels > $root_gate_levels} {
    write_db $flow_dir/5_cts_failed.odb
    puts stderr "CTS $gate is $levels levels below the clk pin, limit $root_gate_levels"
    exit 1
  }
}
set misses [clock_fanout_misses]
if {[llength $misses] > 0} {
  write_db $flow_dir/5_cts_failed.odb
  puts stderr "CTS clock nets over eight loads: [join $misses {, }]"
  exit 1
}
puts "CTS every clock net drives at most eight loads"


global_connect
check_supplies
estimate_parasitics -placement
stage_summary cts
write_summary
write_db $flow_dir/5_cts.odb
