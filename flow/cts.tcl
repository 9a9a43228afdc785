set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/4_scan.odb
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] wire_rc.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUFFERS ON CLOCK NETS
# Repair in the earlier stages buffered the long clock nets as if they carried data. Those
# buffers go, so the tree builder sees every sink.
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

# ROOT GATES
# Each root gate goes to the middle of the loads that it drives, where the tree builder would
# otherwise move it, so that its weak output drives a short net.
foreach gate $root_gates {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    puts stderr "CTS no root gate $gate"
    exit 1
  }
  set output [$inst findITerm GCLK]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# TREE
# The builder balances the branches below each clock gate with delay buffers, and pads the
# path to the root gates a dozen levels deep. That top part is replaced below.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets

# Arrival at a clock pin at the slow corner in ns, the mean of early and late.
proc arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $times {
    return [expr {[dict get $corners slow] * 1e9}]
  }
  return nan
}

proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}

# One buffer in front of the given loads of a clock net, placed at the location in DBU. The
# database is edited directly, since insert_buffer crashes on a propagated clock net here.
# Every round of buffers is legalized before it is measured, because a chain stacked on one
# spot spreads out and gains wire in legalization.
proc buffer_loads {net iterms master x y} {
  global buffer_count
  set block [ord::get_db_block]
  set name clock_delay_[incr buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set buffer_count 0

# ROOT GATE FEED
# The builder puts its own levels between the pin and the root gates. Each gate is fed instead
# by a buffer at the pin and a second one halfway to the gate, two levels below the pin, and the
# builder's buffers left without loads go. Beside the gate, the second buffer left the farthest
# gate 2.2 ns below the pin, as the pin buffer then drove the whole 3 mm of wire.
set pin_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [expr {[[$block getCoreArea] yMax] - round($row_height * $dbu)}]
set feed_inputs {}
foreach gate $root_gates {
  set inst [$block findInst $gate]
  set input [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  $input disconnect
  $input connect $pin_net
  buffer_loads $pin_net [list $input] $cts_root_buffer [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  buffer_loads $pin_net [list [[$block findInst clock_delay_$buffer_count] findITerm A]] $cts_root_buffer $pin_x $pin_y
  lappend feed_inputs [[$block findInst clock_delay_$buffer_count] findITerm A]
}

# The registers on the pin without a gate hang on the first gate's pin buffer, through
# buffers of at most eight loads, in place of the builder's branch: the clk pin net then
# drives only the eight pin buffers.
set pin_sinks {}
set nets [list $pin_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in $root_gates || [string match clock_delay_* [$inst getName]]} continue
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    } else {
      lappend pin_sinks $iterm
    }
  }
}
set shared_buffer [[lindex $feed_inputs 0] getInst]
set shared_net [[$shared_buffer findITerm X] getNet]
set shared_gate_input [lindex [lsearch -all -inline -not -exact [$shared_net getITerms] [$shared_buffer findITerm X]] 0]
set pin_sinks [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $pin_sinks]
for {set first 0} {$first < [llength $pin_sinks]} {incr first 8} {
  set loads [lrange $pin_sinks $first [expr {$first + 7}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set size [llength $loads]
  buffer_loads $shared_net $loads $cts_root_buffer [expr {round($sum_x / $size)}] [expr {round($sum_y / $size)}]
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set found 1
  }
}
puts "CTS root gates and [llength $pin_sinks] pin registers fed through two buffers, $removed unloaded tree buffers removed"

# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets. At 300 um between buffers the builder drives
# 16 or 32 buffers from the top of a subtree. Such a net's loads are halved along the longer
# side of their box until each part has at most eight, and each part gets a buffer at its
# middle, so that every load of the net gains the same one level.
proc split_part {iterms} {
  if {[llength $iterms] <= 8} { return [list $iterms] }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_part [lrange $sorted 0 [expr {$half - 1}]]] [split_part [lrange $sorted $half end]]]
}

proc split_clock_fanout {master} {
  set block [ord::get_db_block]
  set split 1
  set count 0
  while {$split} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] <= 8} continue
      foreach part [split_part $loads] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $part {
          lassign [$iterm getAvgXY] ok x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set size [llength $part]
        buffer_loads $net $part $master [expr {round($sum_x / $size)}] [expr {round($sum_y / $size)}]
        incr count
      }
      set split 1
    }
  }
  return $count
}

proc clock_fanout_misses {} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads > 8} { lappend misses "[$net getName] $loads" }
  }
  return $misses
}

puts "CTS [split_clock_fanout $cts_root_buffer] buffers split clock nets over eight loads"

# ROOT GATE GROUPS
# Each register belongs to the root gate that its clock comes through. Groups that arrive early
# get delay buffers at their gate's output until their mean meets the latest group's starting
# mean. Each round closes only half the gap, because the first buffer at a gate also unloads
# the gate and so adds less delay than the next ones. A full step overshot by 0.6 ns.
proc root_group {net} {
  global group_of root_gates
  set chain {}
  set group ""
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    set key [$net getName]
    if {[info exists group_of($key)]} {
      set group $group_of($key)
      break
    }
    lappend chain $key
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} { set group pin }
      break
    }
    if {[$driver getName] in $root_gates} {
      set group [$driver getName]
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach key $chain { set group_of($key) $group }
  return $group
}

proc group_means {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set group [root_group [$iterm getNet]]
    if {$group eq ""} continue
    dict incr counts $group
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0) + [dict get $corners slow] * 1e9}]
  }
  return [dict map {group sum} $sums {expr {$sum / [dict get $counts $group]}}]
}

# The reset synchronizers hang on the pin without a gate and form a group of their own.
set balance_gates [concat [lsearch -all -inline -not $root_gates *_mem.*] pin]
detailed_placement
estimate_parasitics -placement
array unset group_of
set means [group_means]
puts "CTS groups: $means"
set balance_gates [lmap gate $balance_gates {expr {[dict exists $means $gate] ? $gate : [continue]}}]
set previous $means
set latest [tcl::mathfunc::max {*}[dict values $means]]
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  foreach gate $balance_gates {
    set deficit [expr {$latest - [dict get $means $gate]}]
    if {$deficit <= $group_tolerance} continue
    if {$round == 0 || ![info exists gate_step($gate)]} {
      set count 1
    } else {
      set count [expr {max(1, int(0.5 * $deficit / $gate_step($gate)))}]
    }
    for {set k 0} {$k < $count} {incr k} {
      if {$gate eq "pin"} {
        set net $shared_net
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && $iterm ne $shared_gate_input ? $iterm : [continue]}}]
        set x $pin_x
        set y $pin_y
      } else {
        set inst [$block findInst $gate]
        lassign [$inst getLocation] x y
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
      }
      buffer_loads $net $loads $clock_delay_buffer $x $y
    }
    set inserted($gate) $count
    incr changed $count
  }
  if {$changed == 0} break
  detailed_placement
  estimate_parasitics -placement
  array unset group_of
  set means [group_means]
  foreach gate [array names inserted] {
    set gate_step($gate) [expr {max(0.05, ([dict get $means $gate] - [dict get $previous $gate]) / $inserted($gate))}]
  }
  array unset inserted
  set previous $means
}
array unset group_of
dict for {gate mean} [group_means] {
  puts [format "CTS %-26s register mean %.3f ns" $gate $mean]
}

set core_mean [register_mean core_clk]
set axil_mean [register_mean axil_clk]
puts [format "CTS register mean at the slow corner: core_clk %.3f ns, axil_clk %.3f ns" $core_mean $axil_mean]

# SRAM CLOCK LEAD
# The tree builder takes no latency target on a pin, so each SRAM clock pin gets a chain of
# buffers in front of it. One buffer measures the delay of a stage, and the rest of the chain
# then brings the lead just under the top of its window, where the SRAM inputs need the least
# hold repair and the read path gains the most.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set sram_target [expr {$sram_lead_max - $group_tolerance}]
for {set round 0} {$round < 6} {incr round} {
  foreach sram $srams {
    set pin [string map {\\ {}} [$sram getName]]/A_CLK
    set iterm [$sram findITerm A_CLK]
    set box [$iterm getBBox]
    set lead [expr {$core_mean - [arrival $pin]}]
    if {$round == 0} {
      set initial($pin) $lead
      set added($pin) 0
      set count [expr {$lead > $sram_lead_max ? 1 : 0}]
    } elseif {$added($pin) == 0 || $lead <= $sram_lead_max} {
      set count 0
    } else {
      set step [expr {max(0.02, ($initial($pin) - $lead) / $added($pin))}]
      set count [expr {max(1, round(($lead - $sram_target) / $step))}]
    }
    for {set k 0} {$k < $count} {incr k} {
      buffer_loads [$iterm getNet] [list $iterm] $clock_delay_buffer [$box xMin] [$box yMin]
    }
    incr added($pin) $count
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach sram $srams {
  set pin [string map {\\ {}} [$sram getName]]/A_CLK
  puts [format "CTS %s leads by %.3f ns after %d buffers" $pin [expr {$core_mean - [arrival $pin]}] $added($pin)]
}

# AXI4-LITE TREE
# The axil_clk tree is much smaller than the core tree, so a chain of buffers goes in between
# its pin and its root buffer, measured the same way, to bring its register mean to the core's.
# The chain aims a little under the core mean, because the registers on the crossing paths sit
# late in the axil_clk tree.
set axil_pin [[lindex [[$block findBTerm s_axil_aclk] getBPins] 0] getBBox]
set x [$axil_pin xMin]
set y [expr {[$axil_pin yMin] - round($clock_chain_depth * $dbu)}]
set axil_target [expr {$core_mean - $group_tolerance}]
set axil_mean [register_mean axil_clk]
set axil_added 0
set step 0.0
for {set round 0} {$round < 8 && $axil_target - $axil_mean > max($step / 2, 0.02)} {incr round} {
  set count [expr {$round == 0 ? 1 : max(1, int(($axil_target - $axil_mean) / $step))}]
  for {set k 0} {$k < $count} {incr k} {
    set net [[$block findBTerm s_axil_aclk] getNet]
    buffer_loads $net [$net getITerms] $clock_delay_buffer $x $y
  }
  detailed_placement
  estimate_parasitics -placement
  set before $axil_mean
  set axil_mean [register_mean axil_clk]
  set step [expr {max(0.02, ($axil_mean - $before) / $count)}]
  incr axil_added $count
}
puts [format "CTS axil_clk register mean %.3f ns after %d buffers, core_clk %.3f ns" $axil_mean $axil_added $core_mean]
detailed_placement
estimate_parasitics -placement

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
optimize_mirroring
check_placement -verbose

# ROOT GATE DEPTH AND CLOCK FANOUT
# Checked after repair, which can add buffers on the way to a gate.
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
