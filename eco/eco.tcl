set flow_corners {slow fast}
source [file join [file dirname [info script]] .. flow load.tcl]

# ECO KIND
# kit: the kit update, with the raised rules, wire values and banned list that eco/kit_update.py
# wrote into ECO_DIR. timing: the flow's own timing ECO, with the kit's rules and no banned cell.
set eco_kind  [expr {[info exists ::env(ECO_KIND)] ? $::env(ECO_KIND) : "kit"}]
set eco_dir   [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/final/efw.odb"}]
if {[info exists ::env(ECO_THREADS)]} {
  set thread_count $::env(ECO_THREADS)
}
set_thread_count $thread_count
file mkdir $eco_dir

if {$eco_kind eq "kit"} {
  set eco_rules   $eco_dir/rcx_raised.rules
  set eco_wire_rc $eco_dir/wire_rc.tcl
  set swap_file   $eco_dir/cell_swaps.txt
  foreach file [list $eco_rules $eco_wire_rc $swap_file] {
    if {![file exists $file]} {
      puts stderr "ECO $file missing, run eco/kit_update.py first"
      exit 1
    }
  }
} elseif {$eco_kind eq "timing"} {
  if {![info exists rcx_rules]} {
    set rcx_rules $pdk_dir/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  }
  set eco_rules   $rcx_rules
  set eco_wire_rc [file join [file dirname [info script]] .. flow wire_rc.tcl]
  set swap_file   ""
} else {
  puts stderr "ECO unknown ECO_KIND $eco_kind, kit or timing expected"
  exit 1
}
puts "ECO $eco_kind from $eco_start into $eco_dir, rules $eco_rules"

# Cell swaps, one banned cell and its replacement a line.
set swaps [dict create]
if {$swap_file ne ""} {
  foreach line [split [string trim [exec cat $swap_file]] "\n"] {
    dict set swaps [lindex $line 0] [lindex $line 1]
  }
  if {[dict size $swaps] == 0} {
    puts stderr "ECO $swap_file names no banned cell"
    exit 1
  }
}

# DATABASE
set start_time [clock seconds]
read_db $eco_start
set ::clock_tree_built 1
read_constraints
apply_dont_use
foreach cell [dict keys $swaps] {
  set_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
source $eco_wire_rc
source [file join [file dirname [info script]] .. flow route_setup.tcl]
set_route_adjustments
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] procs.tcl]

set places_before [instance_places]
set pins_before [net_pins]

# Extraction re-encodes the wires that it reads, in a form that the detailed router then misreads
# as diagonal (DRT-1010, 1,796 nets of route-1). The start is therefore extracted in a session of its own.
set ::env(EXTRACT_ODB) $eco_start
set ::env(EXTRACT_RULES) $eco_rules
set ::env(EXTRACT_SPEF) $eco_dir/start.spef
if {[catch {exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] \
      >@ stdout 2>@ stderr} message]} {
  puts stderr "ECO extraction of $eco_start failed: $message"
  exit 1
}
# Fillers are deleted from the database directly. remove_fillers leaves the detailed placer's
# grid half built, and insert_buffer later stopped in it (SIGFPE in legalCellPos).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { odb::dbInst_destroy $inst }
}

# The router's incremental mode starts ahead of every edit, so that it sees each new net. The
# resizer estimates the nets that it changes from placement, as the flow's timing ECO does. The
# extracted parasitics then replace the estimates of all other nets.
global_route -start_incremental
estimate_parasitics -placement
read_corner_spef $eco_dir/start.spef
report_slack before

# BANNED CELLS
# Each banned cell takes the next allowed drive of its function. Delay cells become the weakest
# allowed buffer, and hold repair below adds buffers where their delay was needed.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $swaps $master]} {
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */[dict get $swaps $master]] 0]
    incr swapped
  }
}
puts "ECO $swapped banned cells replaced"

# DRIVERS OVER THE SLEW OR CAPACITANCE LIMIT
# repair_design estimates the nets that it touches, which can read a detoured net well under its
# extracted load, so it left a flop driving 338 fF against 300 on route-3's database. Each driver
# that the extracted parasitics show over a limit first takes the next stronger drive of its own
# cell, through the timer (replace_cell). A driver with no stronger drive gets a buffer a quarter
# of the way to its farthest load, as in the flow's timing ECO.
tee -variable electrical_log -quiet {report_check_types -max_slew -max_capacitance -violators}
set drivers [dict create]
foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $electrical_log] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if {[$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] $iterm }
  }
}
set eco_slew_buffer sg13g2_buf_4
set dbu [$block getDbUnitsPerMicron]
set upsized 0
set buffered 0
set pending_buffers {}
dict for {name driver} $drivers {
  set inst [$driver getInst]
  set stronger ""
  if {[regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive]} {
    foreach factor {2 4 8} {
      set candidate $stem[expr {$drive * $factor}]
      if {[$db findMaster $candidate] eq "NULL" || [dict exists $swaps $candidate]} continue
      if {[llength [lmap pattern $dont_use_cells {expr {[string match $pattern $candidate] ? 1 : [continue]}}]] > 0} continue
      set stronger $candidate
      break
    }
  }
  if {$stronger ne ""} {
    puts "ECO $name sized from [[$inst getMaster] getName] to $stronger"
    replace_cell [get_cells [string map {\\ {}} $name]] [lindex [get_lib_cells */$stronger] 0]
    incr upsized
  } else {
    lappend pending_buffers $driver
  }
}
puts "ECO $upsized drivers over the slew or capacitance limit sized up"

# REGISTER CLOCK PINS OVER THE SLEW TARGET
# Sign-off holds register clock pins to 150 ps at the typical corner, which this session does not
# time. Route-4's frozen database read at most 0.161 ns at the slow corner for 140.6 ps at the
# typical one, and the raised capacitance took one pin to 151.6 ps there. Each leaf buffer that
# drives a register clock pin over 0.16 ns at the slow corner takes the next stronger drive.
set eco_clock_slew 0.160                   ;# ns at the slow corner
set leaves [dict create]
set slow_clock_pins [dict create]
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} continue
  set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge [list [sta::find_scene slow]] max 0 4]
    if {[string is double -strict $text]} { set slew [expr {max($slew, $text)}] }
  }
  if {$slew <= $eco_clock_slew} continue
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [[$iterm getInst] getName] [$iterm getInst]
      dict lappend slow_clock_pins [[$iterm getInst] getName] $clock_iterm
    }
  }
}
set eco_clock_buffer sg13g2_buf_8
set leaf_upsized 0
set pending_clock {}
dict for {name inst} $leaves {
  if {![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive]} continue
  set stronger $stem[expr {$drive * 2}]
  if {[$db findMaster $stronger] eq "NULL"} {
    # A driver of the strongest drive gets a buffer halfway to each slow pin instead, which
    # halves the wire that it drives (a lone register 484 um from its repeater on route-4).
    foreach clock_iterm [dict get $slow_clock_pins $name] {
      lappend pending_clock [list [$inst findITerm X] $clock_iterm]
    }
    continue
  }
  puts "ECO clock leaf $name sized from [[$inst getMaster] getName] to $stronger"
  replace_cell [get_cells [string map {\\ {}} $name]] [lindex [get_lib_cells */$stronger] 0]
  # The tree is FIRM, so the wider cell is released for legalization.
  $inst setPlacementStatus PLACED
  incr leaf_upsized
}
incr upsized $leaf_upsized
puts "ECO $leaf_upsized clock leaf buffers sized up"

# A swap leaves its nets' parasitics invalid outside repair's own bookkeeping, and repair_design
# then stops (EST-0104), so the estimates and the extracted parasitics are read again.
if {$swapped + $upsized > 0} {
  estimate_parasitics -placement
  read_corner_spef $eco_dir/start.spef
}

foreach driver $pending_buffers {
  set net [$driver getNet]
  lassign [$driver getAvgXY] ok x0 y0
  set far_distance -1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $far_distance} { lassign [list $distance $x $y] far_distance x1 y1 }
  }
  if {$far_distance < 0} continue
  incr buffered
  insert_buffer -net [get_nets [string map {\\ {}} [$net getName]]] -buffer_cell $eco_slew_buffer \
    -location [list [expr {($x0 + 0.25 * ($x1 - $x0)) / $dbu}] [expr {($y0 + 0.25 * ($y1 - $y0)) / $dbu}]] \
    -buffer_name eco_electrical_$buffered -net_name eco_electrical_${buffered}_net
}
puts "ECO $buffered buffers along nets whose driver has no stronger drive"

set leaf_buffered 0
foreach item $pending_clock {
  lassign $item driver clock_iterm
  lassign [$driver getAvgXY] ok x0 y0
  lassign [$clock_iterm getAvgXY] ok x1 y1
  incr leaf_buffered
  set pin [get_pins [string map {\\ {}} [[$clock_iterm getInst] getName]]/CLK]
  insert_buffer -load_pins [list $pin] -buffer_cell $eco_clock_buffer \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name eco_clock_$leaf_buffered -net_name eco_clock_${leaf_buffered}_net
  puts "ECO [[$clock_iterm getInst] getName] clocked through eco_clock_$leaf_buffered"
}
puts "ECO $leaf_buffered clock buffers halfway to register clock pins over the slew target"

# REPAIR
# repair_design legalizes its buffers among the other cells and moves some of those, so every placed
# cell is locked through repair. Sizing still works on locked cells.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
# Buffer removal is left out, since most buffers on the failing paths hold other paths' hold.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
# Hold is repaired to zero slack, without the flow's margin. On route-1 this session read hold at
# the slow corner 0.27 ns worse than sign-off (-0.459 against -0.189 ns, kit rules), and the margin
# doubled the hold buffers, each a net for the detailed router to fit in.
repair_timing -hold -hold_margin 0.0 -max_buffer_percent 5 -skip_buffer_removal
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Only new and resized cells may move. The rest are locked for the detailed placer.
proc legalize {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    if {[lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize $places_before

# CHANGED NETS
puts "ECO [destroy_wires [changed_nets $places_before $pins_before]] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# DETAILED ROUTE
set drc_report $eco_dir/route_drc.rpt
set violations [route_and_count]
puts "ECO $violations violations after detailed routing"
if {$violations == 0} {
  write_db $eco_dir/routed.odb
}

# ANTENNAS
# Rerouted nets can break the ratio again. Nets over it get diodes and are routed again, at most twice.
# The timing ECO of route-1 once stopped here on a Tcl error without a trace, so a failure now prints
# its trace and keeps the database.
if {[catch {
  for {set round 0} {$violations == 0} {incr round} {
    tee -variable antenna_log {check_antennas -verbose}
    if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
      error "no antenna figure from check_antennas"
    }
    puts "ECO antenna violations on $antenna_nets nets after round $round"
    if {$antenna_nets == 0 || $round == 2} break
    set places [instance_places]
    set pins [net_pins]
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    legalize $places
    destroy_wires [changed_nets $places $pins]
    set violations [route_and_count]
    puts "ECO $violations violations after antenna round [expr {$round + 1}]"
  }
} message]} {
  puts stderr "ECO antenna repair failed: $message\n$::errorInfo"
  write_db $eco_dir/efw_failed.odb
  exit 1
}
if {$violations > 0} {
  write_db $eco_dir/efw_failed.odb
  puts stderr "ECO $violations routing violations left, see $drc_report"
  exit 1
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# CHANGE COUNTS
set places_after [instance_places]
set added 0
set resized 0
set moved 0
foreach {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr added
    continue
  }
  set before [dict get $places_before $name]
  if {[lindex $before 0] ne [lindex $place 0]} { incr resized }
  if {[lrange $before 1 end] ne [lrange $place 1 end]} { incr moved }
}
set removed 0
foreach name [dict keys $places_before] {
  if {![dict exists $places_after $name]} { incr removed }
}
set changes [format "cells added %d removed %d resized %d moved %d (banned swaps %d), nets routed again %d" \
  $added $removed $resized $moved $swapped [dict size $rerouted]]
puts "ECO CHANGES $changes"

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches.
write_db $eco_dir/efw.odb
write_def $eco_dir/efw.def
write_verilog -remove_cells $fill_cells $eco_dir/efw.v

# TIMING
extract_parasitics -ext_model_file $eco_rules
write_spef $eco_dir/efw.spef
read_corner_spef $eco_dir/efw.spef
report_slack after
foreach clock {core_clk axil_clk} {
  report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $eco_dir/setup_$clock.rpt
  report_checks -path_delay min -path_group $clock -scenes fast -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $eco_dir/hold_$clock.rpt
}

set file [open $eco_dir/summary.txt w]
puts $file "kind $eco_kind, start $eco_start, rules $eco_rules"
puts $file [exec cat $eco_dir/timing_before.rpt]
puts $file [exec cat $eco_dir/timing_after.rpt]
puts $file $changes
puts $file "run time [expr {[clock seconds] - $start_time}] s"
close $file
puts [exec cat $eco_dir/summary.txt]
