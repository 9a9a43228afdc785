set flow_corners {typ}
source [file join [file dirname [info script]] .. flow load.tcl]
set_thread_count 1

read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_corner_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $wire_rc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene typ]

# CELL KINDS
set name_kinds {
  {^clock_root_\d+$}             root
  {^clock_gate_\d+$}             gate_buffer
  {^clock_node_\d+$}             node
  {^clock_repeater_\d+$}         repeater
  {^clock_leaf_\d+$}             leaf
  {^clock_delay_\d+$}            delay_cts
  {^clock_trim_(p\d+_)?\d+$}      delay_trim
  {^clock_slew_(p\d+_)?\d+$}      slew_buffer
  {^(input|output)\d+$}          port_buffer
  {^scan_(in|out)_buffer_\d+$}   port_buffer
  {^fanout\d+$}                  fanout
  {^wire\d+$}                    wire
  {^load_slew\d+$}               load_slew
  {^max_cap\d+$}                 max_cap
  {^max_length\d+$}              max_length
  {^rebuffer\d+$}                rebuffer
  {^split\d+$}                   split
  {^clone\d+$}                   clone
  {^eco_slew_(p\d+_)?\d+$}        eco_slew
  {^hold\d+$}                    hold
  {^eco_hold_(p\d+_)?\d+$}        eco_hold
}

# A spare gate is unused while its output is open and every input sits on a tie cell.
proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return 0 }
    if {[[[[$net getFirstOutput] getInst] getMaster] getName] ne [lindex $::tie_low 0]} { return 0 }
  }
  return 1
}

proc cell_kind {inst} {
  global name_kinds clock_gate_cell root_gates tie_high tie_low antenna_diode
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} { return sram }
  if {[$master isFiller]} { return fill }
  if {[string match spare_g*_tie_* $name]} { return spare }
  if {[string match spare_g* $name]} { return [expr {[spare_clock $name] || ![$master isSequential] && [unused_spare $inst] ? "spare" : "spare_used"}] }
  if {$cell eq $clock_gate_cell} { return [expr {$name in $root_gates ? "root_gate" : "nested_gate"}] }
  if {$cell in [list [lindex $tie_high 0] [lindex $tie_low 0]]} { return tie }
  if {$cell eq $antenna_diode} { return [expr {[string match sram_antenna_* $name] ? "sram_diode" : "diode"}] }
  foreach {pattern kind} $name_kinds {
    if {[regexp $pattern $name]} { return $kind }
  }
  if {[$master isSequential]} { return flop }
  # A tree or ECO cell that no pattern names would count as logic. The second and third passes of
  # the route ECO name their trim buffers clock_trim_p2_ and clock_trim_p3_, which the census
  # counted as logic until release 1.6, so any such name now stops it.
  if {[regexp {^(clock|eco)_} $name]} {
    puts stderr "CENSUS no kind for $name ($cell)"
    exit 1
  }
  return logic
}

proc output_of {inst} {
  foreach pin {X GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set kind_of [dict create]
set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq "leaf"} {
    foreach iterm [input_pins [[output_of $inst] getNet]] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set kind sram_leaf }
    }
  }
  set master [$inst getMaster]
  dict set kind_of $inst $kind
  dict incr cells $kind
  if {![dict exists $area $kind]} { dict set area $kind 0.0 }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc kind {inst} { dict get $::kind_of $inst }

proc is_register_clock {iterm} {
  return [expr {[kind [$iterm getInst]] eq "flop" && [[$iterm getMTerm] getName] eq "CLK"}]
}

set clock_kinds {root gate_buffer node repeater leaf sram_leaf delay_cts delay_trim slew_buffer root_gate nested_gate}

# POWER TABLE
set power [dict create]
set fill_power 0.0
set table_total 0.0
set file [open $::env(POWER_TSV)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set table_total [expr {$table_total + $total}]
  if {[string match sg13g2_fill_* $cell]} {
    set fill_power [expr {$fill_power + $total}]
    continue
  }
  dict set power $name [list $internal $switching $total]
}
close $file

# CAPACITANCE SHARES
# Sign-off books a net's switching power on its driver, in proportion to the net's capacitance.
# A clock cell's switching power is therefore split by the register clock pins' Liberty capacitance
# and the wire capacitance, each over the net's total. The rest stays with the driver.
set register_pin_cap [dict create]
proc register_cap {iterm} {
  global register_pin_cap scene
  set cell [[[$iterm getInst] getMaster] getName]
  if {![dict exists $register_pin_cap $cell]} {
    set port [lindex [get_lib_pins */$cell/CLK] 0]
    dict set register_pin_cap $cell [$port capacitance $scene max]
  }
  return [dict get $register_pin_cap $cell]
}

proc net_shares {net} {
  global scene
  set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
  if {$sta_net eq ""} { return {0.0 0.0 0.0} }
  set pin_cap [$sta_net pin_capacitance $scene max]
  set wire_cap [$sta_net wire_capacitance $scene max]
  set register_cap 0.0
  foreach iterm [input_pins $net] {
    if {[is_register_clock $iterm]} { set register_cap [expr {$register_cap + [register_cap $iterm]}] }
  }
  set total [expr {$pin_cap + $wire_cap}]
  if {$total <= 0} { return [list 0.0 0.0 $wire_cap] }
  return [list [expr {$register_cap / $total}] [expr {$wire_cap / $total}] $wire_cap]
}

# POWER BY GROUP
set group_of {
  flop flops  root_gate {clock gates}  nested_gate {clock gates}  gate_buffer {gate buffers}
  root {root buffers}  node {repeaters and nodes}  repeater {repeaters and nodes}
  leaf {leaf buffers}  sram_leaf {leaf buffers}  slew_buffer {leaf buffers}
  delay_cts {delay buffers}  delay_trim {delay buffers}  logic {data-path cells}
  fanout {repair buffers}  wire {repair buffers}  load_slew {repair buffers}  max_cap {repair buffers}
  max_length {repair buffers}  rebuffer {repair buffers}  split {repair buffers}  clone {repair buffers}
  eco_slew {repair buffers}  hold {hold buffers}  eco_hold {hold buffers}  port_buffer {port buffers}
  tie {ties and diodes}  diode {ties and diodes}  sram_diode {ties and diodes}  sram SRAMs
  spare {spare cells}  spare_used {spare cells}
}
set groups {
  {register clock pins} flops {clock gates} {gate buffers} {root buffers} {repeaters and nodes}
  {leaf buffers} {delay buffers} {clock wires} {data-path cells} {repair buffers} {hold buffers}
  {port buffers} {ties and diodes} {spare cells} SRAMs
}
foreach group $groups {
  dict set group_power $group {0.0 0.0 0.0}
}

proc add_power {group internal switching total} {
  global group_power
  lassign [dict get $group_power $group] a b c
  dict set group_power $group [list [expr {$a + $internal}] [expr {$b + $switching}] [expr {$c + $total}]]
}

set missing {}
set wire_share [dict create]
set wire_cap [dict create]
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind eq "fill"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $power $name] internal switching total
  if {$kind in $clock_kinds} {
    set net [[output_of $inst] getNet]
    lassign [net_shares $net] register_share net_wire_share net_wire_cap
    set register_power [expr {$switching * $register_share}]
    set wire_power [expr {$switching * $net_wire_share}]
    dict set wire_share $net $wire_power
    dict set wire_cap $net $net_wire_cap
    add_power {register clock pins} 0.0 $register_power $register_power
    add_power {clock wires} 0.0 $wire_power $wire_power
    set switching [expr {$switching - $register_power - $wire_power}]
    set total [expr {$total - $register_power - $wire_power}]
  }
  add_power [dict get $group_of $kind] $internal $switching $total
}

proc row {label args} {
  set line [format "%-34s" $label]
  foreach value $args { append line [format " %12s" $value] }
  puts $line
}
proc milliwatts {watts} { format %.3f [expr {abs($watts) < 5e-7 ? 0.0 : $watts * 1e3}] }

puts ""
puts "POWER BY GROUP, mW (typical corner, [file tail $::env(POWER_TSV)], parasitics $parasitics)"
row group internal switching total share
set sum {0.0 0.0 0.0}
foreach group $groups {
  lassign [dict get $group_power $group] internal switching total
  row $group [milliwatts $internal] [milliwatts $switching] [milliwatts $total] \
    [format %.1f%% [expr {100.0 * $total / $table_total}]]
  set sum [lmap a $sum b [list $internal $switching $total] {expr {$a + $b}}]
}
row total {*}[lmap value $sum {milliwatts $value}] 100.0%
puts "table total [milliwatts $table_total] mW, fill cells [milliwatts $fill_power] mW, [llength $missing] instances without a row"
set clock_network 0.0
foreach group {{register clock pins} {clock gates} {gate buffers} {root buffers} {repeaters and nodes}
    {leaf buffers} {delay buffers} {clock wires}} {
  set clock_network [expr {$clock_network + [lindex [dict get $group_power $group] 2]}]
}
puts "clock network [milliwatts $clock_network] mW (tree cells, clock gates, their wires and register clock pins)"

# DELAY CHAINS
# A chain starts at a delay buffer whose driver is not a delay buffer of a single-load net, and
# runs on while each buffer drives one delay buffer alone.
proc is_delay {inst} { expr {[kind $inst] in {delay_cts delay_trim}} }

proc root_label {gate} {
  if {$gate eq "port:s_axil_aclk"} { return "axil tree" }
  if {[string match port:* $gate]} { return "clk, ungated" }
  if {$gate eq "open"} { return open }
  return [string map {.u_cell {}} [$gate getName]]
}

# Nearest gate above a net
set gate_memo [dict create]
proc gate_above {net} {
  global gate_memo clock_gate_cell
  if {[dict exists $gate_memo $net]} { return [dict get $gate_memo $net] }
  set ports [$net getBTerms]
  set driver [net_driver $net]
  if {[llength $ports] > 0} {
    set result port:[[lindex $ports 0] getName]
  } elseif {$driver eq ""} {
    set result open
  } elseif {[[$driver getMaster] getName] eq $clock_gate_cell} {
    set result $driver
  } else {
    set result [gate_above [[clock_input $driver] getNet]]
  }
  dict set gate_memo $net $result
  return $result
}

proc root_above {net} {
  set gate [gate_above $net]
  while {![string match port:* $gate] && $gate ne "open" && [kind $gate] ne "root_gate"} {
    set gate [gate_above [[$gate findITerm CLK] getNet]]
  }
  return [root_label $gate]
}

set stage_names {
  gate_buffer {gate buffer} node node repeater repeater leaf {leaf buffer} sram_leaf {SRAM leaf}
  root {root buffer} flop {register clock pin} nested_gate {nested gate} root_gate {root gate}
  sram {SRAM clock pin} slew_buffer {slew buffer}
}
proc stage_of {net} {
  global stage_names
  set stages {}
  foreach iterm [input_pins $net] {
    set kind [kind [$iterm getInst]]
    if {$kind in {diode sram_diode}} continue
    lappend stages [expr {[dict exists $stage_names $kind] ? [dict get $stage_names $kind] : $kind}]
  }
  return [join [lsort -unique $stages] " + "]
}

set chains {}
foreach inst [$block getInsts] {
  if {![is_delay $inst]} continue
  set net [[$inst findITerm A] getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [is_delay $driver] && [llength [input_pins $net]] == 1} continue
  set members [list $inst]
  while 1 {
    set loads [input_pins [[output_of [lindex $members end]] getNet]]
    if {[llength $loads] != 1 || ![is_delay [[lindex $loads 0] getInst]]} break
    lappend members [[lindex $loads 0] getInst]
  }
  set cts [llength [lmap member $members {expr {[kind $member] eq "delay_cts" ? 1 : [continue]}}]]
  lappend chains [list [root_above $net] [stage_of [[output_of [lindex $members end]] getNet]] \
    [llength $members] $cts]
}

# REGISTERS UNDER THE GATES
set direct [dict create]
set nested [dict create]
set nested_registers [dict create]
foreach inst [$block getInsts] {
  if {[kind $inst] ne "flop"} continue
  set iterm [$inst findITerm CLK]
  set gate [gate_above [$iterm getNet]]
  set root [root_above [$iterm getNet]]
  if {![string match port:* $gate] && $gate ne "open" && [kind $gate] eq "nested_gate"} {
    dict incr nested $root
    lassign [$iterm getAvgXY] ok x y
    dict lappend nested_registers $gate [list $x $y]
  } else {
    dict incr direct $root
  }
}
set nested_gates [dict create]
foreach inst [$block getInsts] {
  if {[kind $inst] ne "nested_gate"} continue
  set root [root_above [[$inst findITerm CLK] getNet]]
  set points [expr {[dict exists $nested_registers $inst] ? [dict get $nested_registers $inst] : {}}]
  set span 0.0
  if {[llength $points] > 0} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }
  dict lappend nested_gates $root [list [llength $points] $span]
}

# CLOCK WIRES
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
set lengths [dict create]
close [file tempfile length_file]
suppress_message GRT 239
suppress_message GRT 240
report_wire_length -net [lmap net $clock_nets {string map {\\ {}} [$net getName]}] -detailed_route -file $length_file
set file [open $length_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\S+:\s+(\S+)\s+([0-9.eE+-]+)\s} $line -> name length]} { dict set lengths $name $length }
}
close $file
file delete $length_file

set wire_kinds {
  port {clock ports} root {root buffers} root_gate {root gates} nested_gate {nested gates}
  gate_buffer {gate buffers} node nodes repeater repeaters leaf {leaf buffers} sram_leaf {SRAM leaves}
  delay_cts {delay buffers, CTS} delay_trim {delay buffers, trim} slew_buffer {slew buffers}
}
set wire_rows [dict create]
foreach net $clock_nets {
  set driver [net_driver $net]
  set kind [expr {$driver eq "" ? "port" : [kind $driver]}]
  set label [expr {[dict exists $wire_kinds $kind] ? [dict get $wire_kinds $kind] : $kind}]
  set name [string map {\\ {}} [$net getName]]
  set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]
  set registers [llength [lmap iterm [input_pins $net] {expr {[is_register_clock $iterm] ? 1 : [continue]}}]]
  set cap [expr {[dict exists $wire_cap $net] ? [dict get $wire_cap $net] : [lindex [net_shares $net] 2]}]
  set watts [expr {[dict exists $wire_share $net] ? [dict get $wire_share $net] : 0.0}]
  if {![dict exists $wire_rows $label]} { dict set wire_rows $label {0 0.0 0 0.0 0.0} }
  lassign [dict get $wire_rows $label] count total_length total_registers total_cap total_watts
  dict set wire_rows $label [list [incr count] [expr {$total_length + $length}] \
    [expr {$total_registers + $registers}] [expr {$total_cap + $cap}] [expr {$total_watts + $watts}]]
}

puts ""
puts "CLOCK NETS BY DRIVER (sig type CLOCK, routed length, wire capacitance at typical, wire power estimated)"
row driver nets "length mm" registers "wire cap pF" "wire mW"
set sum {0 0.0 0 0.0 0.0}
foreach label [dict values $wire_kinds] {
  if {![dict exists $wire_rows $label]} continue
  lassign [dict get $wire_rows $label] count length registers cap watts
  row $label $count [format %.2f [expr {$length / 1e3}]] $registers [format %.3f [expr {$cap * 1e12}]] [milliwatts $watts]
  set sum [lmap a $sum b [dict get $wire_rows $label] {expr {$a + $b}}]
}
lassign $sum count length registers cap watts
row total $count [format %.2f [expr {$length / 1e3}]] $registers [format %.3f [expr {$cap * 1e12}]] [milliwatts $watts]
set unrouted [lmap net $clock_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
puts "clock nets without a wire: [llength $unrouted] [lrange $unrouted 0 9]"
set unloaded {}
foreach inst [$block getInsts] {
  if {[kind $inst] ni $clock_kinds} continue
  set net [[output_of $inst] getNet]
  if {$net eq "NULL" || [llength [input_pins $net]] == 0} { lappend unloaded [$inst getName] }
}
puts "clock cells without a load: [llength $unloaded] [lrange $unloaded 0 9]"

# CELLS AND AREA BY CAUSE
proc cells_row {label kinds} {
  global cells area
  set count 0
  set sum 0.0
  foreach kind $kinds {
    if {[dict exists $cells $kind]} {
      incr count [dict get $cells $kind]
      set sum [expr {$sum + [dict get $area $kind]}]
    }
  }
  if {$count > 0} { row $label $count [format %.2f $sum] [format %.1f%% [expr {100.0 * $sum / $::all_area}]] }
  return [list $count $sum]
}

puts ""
puts "PLACED CELLS AND AREA BY CAUSE (fill cells and SRAMs left out)"
row cause cells "area um2" share
set all_area 0.0
dict for {kind value} $area {
  if {$kind ni {fill sram}} { set all_area [expr {$all_area + $value}] }
}
set sections {
  {clock tree} {
    {root buffers} root  {gate buffers} gate_buffer  nodes node  repeaters repeater
    {leaf buffers} leaf  {SRAM leaf buffers} sram_leaf  {delay buffers, CTS} delay_cts
    {delay buffers, trim} delay_trim  {slew buffers, trim} slew_buffer
    {clock gates, root} root_gate  {clock gates, nested} nested_gate
  }
  {repair buffers} {
    {fanout (fanout)} fanout  {wire (wire length)} wire  {load_slew (slew)} load_slew
    {max_cap (capacitance)} max_cap  {max_length (wire length)} max_length
    {rebuffer (setup)} rebuffer  {split (setup)} split  {clone (setup)} clone
    {eco_slew (slew, capacitance)} eco_slew
  }
  {hold buffers} {{hold (repair_timing)} hold  {eco_hold (route ECO)} eco_hold}
  ties {{tie cells} tie}
  diodes {{SRAM input diodes} sram_diode  {antenna repair diodes} diode}
  {port buffers} {{port buffers} port_buffer}
  {logic and flops} {{data-path logic} logic  flops flop}
  spares {{unused spare cells} spare  {spare cells in use} spare_used}
}
set placed 0
set placed_area 0.0
foreach {section items} $sections {
  set count 0
  set sum 0.0
  foreach {label kinds} $items {
    lassign [cells_row "  $label" $kinds] part part_area
    incr count $part
    set sum [expr {$sum + $part_area}]
  }
  row $section $count [format %.2f $sum] [format %.1f%% [expr {100.0 * $sum / $all_area}]]
  incr placed $count
  set placed_area [expr {$placed_area + $sum}]
}
row total $placed [format %.2f $placed_area] 100.0%
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set file [open $::env(REPORT)]
  set report [read $file]
  close $file
  regexp {"placed_cells": ([0-9]+)} $report -> signoff_cells
  regexp {"cell_area_um2": ([0-9.]+)} $report -> signoff_area
  puts [format "sign-off figures: placed_cells %d (%s), cell_area_um2 %.2f (%s)" \
    $signoff_cells [expr {$signoff_cells == $placed ? "equal" : "differs"}] \
    $signoff_area [expr {abs($signoff_area - $placed_area) < 0.005 ? "equal" : "differs"}]]
}

# DELAY BUFFERS BY ROOT GATE, STAGE AND LENGTH
proc chain_table {title index order} {
  global chains
  set rows [dict create]
  foreach key $order { dict set rows $key {0 0 0} }
  foreach chain $chains {
    set key [lindex $chain $index]
    lassign $chain root stage length cts
    if {![dict exists $rows $key]} { dict set rows $key {0 0 0} }
    lassign [dict get $rows $key] count cts_total trim_total
    dict set rows $key [list [incr count] [expr {$cts_total + $cts}] [expr {$trim_total + $length - $cts}]]
  }
  puts ""
  puts $title
  row [lindex {{root gate} {in front of} {}} $index] chains "CTS buffers" "trim buffers" buffers
  set sum {0 0 0}
  foreach key [dict keys $rows] {
    lassign [dict get $rows $key] count cts trim
    row $key $count $cts $trim [expr {$cts + $trim}]
    set sum [lmap a $sum b [dict get $rows $key] {expr {$a + $b}}]
  }
  lassign $sum count cts trim
  row total $count $cts $trim [expr {$cts + $trim}]
}
chain_table "DELAY BUFFERS BY ROOT GATE ABOVE THE CHAIN" 0 \
  [concat [lmap gate $root_gates {string map {.u_cell {}} $gate}] {{axil tree} {clk, ungated}}]
chain_table "DELAY BUFFERS BY TREE STAGE BELOW THE CHAIN" 1 {
  {gate buffer} node repeater {leaf buffer} {SRAM leaf} {register clock pin} {nested gate} {root buffer}
}

puts ""
puts "DELAY CHAIN LENGTHS"
row buffers chains "CTS only" "trim only" mixed
set histogram [dict create]
foreach chain $chains {
  lassign $chain root stage length cts
  if {![dict exists $histogram $length]} { dict set histogram $length {0 0 0 0} }
  set column [expr {$cts == $length ? 1 : ($cts == 0 ? 2 : 3)}]
  set counts [dict get $histogram $length]
  lset counts 0 [expr {[lindex $counts 0] + 1}]
  lset counts $column [expr {[lindex $counts $column] + 1}]
  dict set histogram $length $counts
}
foreach length [lsort -integer [dict keys $histogram]] {
  row $length {*}[dict get $histogram $length]
}

# REGISTERS AND NESTED GATES
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} { return 0 }
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $sorted $middle] }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}
proc spread {values} {
  if {[llength $values] == 0} { return - }
  return [join [lmap value [list [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]] {
    format %.0f $value
  }] /]
}

puts ""
puts "REGISTERS UNDER THE ROOT GATES (nested gates: registers and half perimeter in um, min/median/max)"
puts [format "%-18s %9s %9s %7s %18s %20s" "root gate" direct nested gates registers "half perimeter"]
set roots [lsort -unique [concat [dict keys $direct] [dict keys $nested] [dict keys $nested_gates]]]
set order [lmap gate $root_gates {string map {.u_cell {}} $gate}]
set order [concat $order [lmap root [lsort $roots] {expr {$root in $order ? [continue] : $root}}]]
set totals {0 0 0}
foreach root $order {
  set direct_count [expr {[dict exists $direct $root] ? [dict get $direct $root] : 0}]
  set nested_count [expr {[dict exists $nested $root] ? [dict get $nested $root] : 0}]
  set gates [expr {[dict exists $nested_gates $root] ? [dict get $nested_gates $root] : {}}]
  puts [format "%-18s %9d %9d %7d %18s %20s" $root $direct_count $nested_count [llength $gates] \
    [spread [lmap gate $gates {lindex $gate 0}]] [spread [lmap gate $gates {lindex $gate 1}]]]
  set totals [lmap a $totals b [list $direct_count $nested_count [llength $gates]] {expr {$a + $b}}]
}
set all [concat {*}[dict values $nested_gates]]
puts [format "%-18s %9d %9d %7d %18s %20s" total {*}$totals \
  [spread [lmap gate $all {lindex $gate 0}]] [spread [lmap gate $all {lindex $gate 1}]]]
