source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/3_place.odb
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY DOMAIN
set domain_of {}
foreach clock [dict keys $scan_chains] {
  foreach cell [all_registers -cells -clock $clock] {
    dict set domain_of [string map {\\ {}} [get_full_name $cell]] $clock
  }
}
set flops {}
foreach clock [dict keys $scan_chains] { dict set flops $clock {} }
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[spare_clock [$inst getName]/CLK]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $domain_of $name]} {
    puts stderr "SCAN $name is clocked by neither [join [dict keys $scan_chains] { nor }]"
    exit 1
  }
  dict lappend flops [dict get $domain_of $name] $inst
}

# ORDER BY LOCATION
# Each domain's flops are walked through horizontal strips, west to east and back, and the
# walk is cut into equal chains, so every chain covers a compact part of the core.
proc snake_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on a reset synchronizer's first stage, whose output would then reach
# a scan_out port, nor on a flop whose output net is already a port.
proc bad_end {inst} {
  set name [$inst getName]
  if {[regexp {^u_sync_(core|axil)\.sample_n} $name]} { return 1 }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] > 0}]
}

set chains {}
set index 0
foreach {clock count} $scan_chains {
  set ordered [snake_order [dict get $flops $clock] [expr {round($scan_strip * $dbu)}]]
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
      puts stderr "SCAN chain $index of $clock: [llength $members] flops, no clean end"
      exit 1
    }
    lappend chains [list $index $clock $members]
    incr index
  }
}

# SCAN ENABLE
# The buffers that placement put on scan_en for the clock gates go, so that one tree is built
# for every load once the flops join the net.
set scan_enable [$block findNet $scan_enable_port]
set buffers {}
set nets [list $scan_enable]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isCoreAutoPlaceable]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend buffers [$inst getName]
    lappend nets [[$inst findITerm X] getNet]
  }
}
puts "SCAN removing [llength $buffers] buffers from $scan_enable_port"
if {[llength $buffers] > 0} {
  remove_buffers {*}[get_cells $buffers]
}

# STITCHING
# Each scan port has a buffer beside its pin, since sign-off wants one at every port that
# switches. The scan_in buffer drives the first SCD, each further SCD takes the previous flop's
# Q net, and the last Q net drives the scan_out buffer, which takes the port over from the tie
# cell that held it low.
proc port_buffer {name term} {
  global block dbu scan_port_buffer
  set box [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] $name]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 20 * $dbu)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * round($dbu * 3.78))}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

foreach chain $chains {
  lassign $chain index clock members
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set in_buffer [port_buffer scan_in_buffer_$index $in_term]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm A] connect [$in_term getNet]
  [$in_buffer findITerm X] connect $previous
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
  }
  set tie_net [$out_term getNet]
  $out_term disconnect
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
  set out_buffer [port_buffer scan_out_buffer_$index $out_term]
  set out_net [odb::dbNet_create $block scan_out_port_$index]
  $out_term connect $out_net
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
}

set file [open $flow_dir/scan_chains.txt w]
puts $file [format "%-6s %-9s %6s  %-40s %s" chain domain length first last]
foreach chain $chains {
  lassign $chain index clock members
  puts $file [format "%-6d %-9s %6d  %-40s %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $file
puts [exec cat $flow_dir/scan_chains.txt]

# ELECTRICAL REPAIR
# The scan enable now reaches every flop, and the port nets run to the chain ends.
read_constraints
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constraints
estimate_parasitics -placement
stage_summary scan
write_summary
write_db $flow_dir/4_scan.odb
