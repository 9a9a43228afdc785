set flow_corners {slow fast}
source [file join [file dirname [info script]] .. flow load.tcl]

# The revised block (STATUS.DONE and the new ID) as a metal-only change on the kit-update database.
# Every new gate and flop is a spare cell already in place. Only wires change, and only on the
# signal layers, so no cell is added, removed, moved or resized and the fill stays.
set eco_dir    [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "build/metal"}]
set eco_start  [expr {[info exists ::env(METAL_START)] ? $::env(METAL_START) : "build/eco/efw.odb"}]
set update_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set eco_rules  $update_dir/rcx_raised.rules
set_thread_count $thread_count
file mkdir $eco_dir
foreach file [list $eco_rules $update_dir/wire_rc.tcl $update_dir/cell_swaps.txt] {
  if {![file exists $file]} {
    puts stderr "METAL $file missing, the kit update comes first"
    exit 1
  }
}

# DATABASE
set start_time [clock seconds]
read_db $eco_start
set ::clock_tree_built 1
read_constraints
apply_dont_use
foreach line [split [string trim [exec cat $update_dir/cell_swaps.txt]] "\n"] {
  set_dont_use [get_lib_cells */[lindex $line 0]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
source $update_dir/wire_rc.tcl
source [file join [file dirname [info script]] .. flow route_setup.tcl]
set_route_adjustments
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] procs.tcl]

set places_before [instance_places]
set pins_before [net_pins]
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { incr fill_before }
}

set ::env(EXTRACT_ODB) $eco_start
set ::env(EXTRACT_RULES) $eco_rules
set ::env(EXTRACT_SPEF) $eco_dir/start.spef
if {[catch {exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] \
      >@ stdout 2>@ stderr} message]} {
  puts stderr "METAL extraction of $eco_start failed: $message"
  exit 1
}
global_route -start_incremental
estimate_parasitics -placement
read_corner_spef $eco_dir/start.spef
report_slack before

# QUERIES
# Registers by their RTL names (the instance name up to the $ that synthesis appends).
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict set registers [lindex [split $name $] 0] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    puts stderr "METAL no register $name"
    exit 1
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    puts stderr "METAL [$inst getName]/$pin is open"
    exit 1
  }
  return $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts stderr "METAL no net $name"
    exit 1
  }
  return $net
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc cell_of {inst} { [$inst getMaster] getName }

proc point_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SPARES
# A spare is free while its output is open. Each gate takes the free spare of its kind nearest to
# the middle of the pins that it joins: the drivers of its inputs and the loads that it will drive.
set spare_pins {
  nand2 {{A B} Y}  nor2 {{A B} Y}  aoi21 {{A1 A2 B1} Y}  oai21 {{A1 A2 B1} Y}
  mux2 {{A0 A1 S} X}  xor2 {{A B} X}  inv {A Y}  buf {A X}  flop {{D SCD SCE CLK RESET_B} Q}
}
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} continue
  if {![dict exists $spare_pins $kind]} continue
  set output [$inst findITerm [lindex [dict get $spare_pins $kind] 1]]
  if {[$output getNet] ne "NULL"} continue
  dict lappend free_spares $kind $inst
}
set used_spares [dict create]
set tie_of [dict create]

proc take_spare {kind points} {
  global free_spares used_spares
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  set best_distance 0
  foreach inst [dict get $free_spares $kind] {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts stderr "METAL no free $kind spare left"
    exit 1
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  dict lappend used_spares $kind [$best getName]
  return $best
}

# A spare's input leaves its tie net for the given net. The tie nets are dont_touch, which the
# database also holds against a disconnect, so the mark is lifted for the move.
proc rewire {iterm net} {
  set old [$iterm getNet]
  set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$held} { $old setDoNotTouch 0 }
  if {$old ne "NULL" && [string match spare_g*_low_* [$old getName]]} {
    dict set ::tie_of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  if {$held} { $old setDoNotTouch 1 }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    puts stderr "METAL net $name exists already"
    exit 1
  }
  return $net
}

# A net at the fanout limit is tapped ahead of its buffers, which carry the same signal.
proc tap {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [cell_of [$iterm getInst]] ne $::antenna_diode ? $iterm : [continue]}
    }]
    if {[llength $loads] < $::cts_cluster_size} { return $net }
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [cell_of $inst]]} break
    set net [pin_net $inst A]
  }
  puts stderr "METAL no tap under the fanout limit on [$net getName]"
  exit 1
}

# gate KIND OUTPUT INPUTS LOADS: a spare of KIND drives a new net named OUTPUT from the nets
# INPUTS, in the kind's pin order. LOADS are the pins that the new net will drive.
proc gate {kind output inputs {loads {}}} {
  global spare_pins
  lassign [dict get $spare_pins $kind] input_pins output_pin
  set points {}
  foreach net $inputs {
    set source [$net getFirstOutput]
    if {$source ne "NULL"} { lappend points [point_of $source] }
  }
  foreach iterm $loads { lappend points [point_of $iterm] }
  set inst [take_spare $kind $points]
  foreach pin $input_pins net $inputs {
    rewire [$inst findITerm $pin] [tap $net]
  }
  set net [new_net $output]
  [$inst findITerm $output_pin] connect $net
  puts [format "METAL %-28s = %-6s %-60s %s" $output $kind [join [lmap input $inputs {$input getName}] ", "] [$inst getName]]
  return $net
}

# A register's D pin leaves its net for the given one.
proc drive_d {flop net} {
  rewire [$flop findITerm D] $net
}

# NETS THAT THE CHANGE JOINS
set state_0        [pin_net [register u_input.state\[0\]] Q]
set state_1        [pin_net [register u_input.state\[1\]] Q]
set state_next_0   [pin_net [register u_input.state\[0\]] D]
set state_next_1   [pin_net [register u_input.state\[1\]] D]
set clear_toggle   [pin_net [register clear_toggle] Q]
set clear_seen     [pin_net [register u_input.clear_seen] Q]
set write_data_3   [pin_net [register u_regs.write_data\[3\]] Q]
set write_strobe_0 [pin_net [register u_regs.write_strobe\[0\]] Q]
set status_2_flop  [register status_sticky\[2\]]
set mask_2_flop    [register clear_mask\[2\]]
set rdata_0_flop   [register s_axil_rdata\[0\]]
set rdata_1_flop   [register s_axil_rdata\[1\]]
set rdata_3_flop   [register s_axil_rdata\[3\]]

# The STATUS select is the other input of the NAND2 that reads status bit 0 into read_value[0].
# The ID select, inverted, is the input that read_value[0] and read_value[30] share: ID bits 0 and
# 30 are set, and no other register drives both bits from one net.
set read_value_0_gate [driver [pin_net $rdata_0_flop D]]
set status_0 [pin_net [register status_sticky\[0\]] Q]
set status_select ""
foreach net [input_nets $read_value_0_gate] {
  set gate_inst [driver $net]
  if {$gate_inst eq "NULL" || [cell_of $gate_inst] ne "sg13g2_nand2_1"} continue
  set inputs [input_nets $gate_inst]
  if {[lsearch -exact $inputs $status_0] < 0} continue
  set status_select [lindex [lsearch -all -inline -not -exact $inputs $status_0] 0]
}
set read_value_30_gate [driver [pin_net [register s_axil_rdata\[30\]] D]]
set shared {}
foreach net [input_nets $read_value_0_gate] {
  if {[lsearch -exact [input_nets $read_value_30_gate] $net] >= 0} { lappend shared $net }
}
if {$status_select eq "" || [llength $shared] != 1 || ![string match sg13g2_nand* [cell_of $read_value_0_gate]]} {
  puts stderr "METAL read mux not as expected: status select '$status_select', shared inputs [llength $shared],\
    read_value\[0\] gate [cell_of $read_value_0_gate]"
  exit 1
}
set id_select_n [lindex $shared 0]
if {[cell_of [driver $id_select_n]] ni {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}} {
  puts stderr "METAL the ID select [$id_select_n getName] is not driven by an inverter"
  exit 1
}
puts "METAL status select [$status_select getName], inverted ID select [$id_select_n getName]"

# NEW REGISTERS
# Each new flop sits by the register that it joins, on the same clock net, reset and scan enable.
# A leaf already at the fanout limit passes the flop to the nearest leaf under the same gate.
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver $net]
    if {$inst eq "NULL"} { return "" }
    if {[cell_of $inst] eq $::clock_gate_cell} { return $inst }
    set net [pin_net $inst A]
  }
  return ""
}

proc clock_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_leaf {neighbour} {
  set net [pin_net $neighbour CLK]
  if {[clock_loads $net] < $::cts_cluster_size} { return $net }
  set gate [clock_gate_above $net]
  lassign [$neighbour getLocation] x y
  set best ""
  foreach candidate [[ord::get_db_block] getNets] {
    if {![string match clock_leaf_*_out [$candidate getName]]} continue
    if {[clock_loads $candidate] >= $::cts_cluster_size || [clock_gate_above $candidate] ne $gate} continue
    lassign [point_of [$candidate getFirstOutput]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts stderr "METAL no leaf with a free load under [$gate getName]"
    exit 1
  }
  return $best
}

proc new_register {name neighbour} {
  set flop [take_spare flop [list [$neighbour getLocation]]]
  rewire [$flop findITerm CLK] [clock_leaf $neighbour]
  foreach pin {RESET_B SCE} {
    rewire [$flop findITerm $pin] [tap [pin_net $neighbour $pin]]
  }
  set net [new_net $name]
  [$flop findITerm Q] connect $net
  puts "METAL register $name = [$flop getName] beside [$neighbour getName] on [[pin_net $flop CLK] getName]"
  return $flop
}

set mask_3_flop [new_register clear_mask\\\[3\\\] $mask_2_flop]
set mask_3 [pin_net $mask_3_flop Q]
set done_flop [new_register status_sticky\\\[3\\\] $status_2_flop]
set done [pin_net $done_flop Q]

# CLEAR MASK BIT 3
# The mask flops are clocked by the STATUS write's gate, so bit 3 loads write_data[3] under byte 0.
set mask_3_next_n [gate nand2 u_regs.clear_mask_3_next_n [list $write_data_3 $write_strobe_0]]
set mask_3_next   [gate inv   u_regs.clear_mask_3_next [list $mask_3_next_n] [list [$mask_3_flop findITerm D]]]
drive_d $mask_3_flop $mask_3_next

# DONE BIT
# Set on the edge that takes the framing state machine from flush (state 2) back to wait (0),
# kept while no clear of bit 3 is pending, and set wins over a clear on the same edge.
set next_wait      [gate nor2  u_input.frame_next_wait [list $state_next_1 $state_next_0]]
set state_1_n      [gate inv   u_input.state_1_n [list $state_1]]
set in_flush       [gate nor2  u_input.frame_in_flush [list $state_0 $state_1_n]]
set frame_done_n   [gate nand2 u_input.frame_done_n [list $next_wait $in_flush]]
set clear_pending  [gate xor2  u_input.clear_pending_done [list $clear_toggle $clear_seen]]
set done_n         [gate inv   u_input.status_done_n [list $done]]
set done_keep      [gate aoi21 u_input.status_done_keep [list $clear_pending $mask_3 $done_n]]
set done_keep_n    [gate inv   u_input.status_done_keep_n [list $done_keep]]
set done_next      [gate nand2 u_input.status_done_next [list $frame_done_n $done_keep_n] [list [$done_flop findITerm D]]]
drive_d $done_flop $done_next

# READ DATA
# The change goes into the read mux's last gates, ahead of the nets that run up to the read-data
# flops, so those nets and their antenna diodes stay. Bit 0's gate loses its ID term to a constant
# one, and bits 1 and 3 each gain a term through one of their NAND inputs.
proc last_gate {net kind} {
  set inst [driver $net]
  if {$inst eq "NULL" || [cell_of $inst] ne $kind} {
    puts stderr "METAL [$net getName] is not driven by $kind"
    exit 1
  }
  return $inst
}

set read_0_gate [last_gate [find_net u_regs.read_value\\\[0\\\]] sg13g2_nand4_1]
set read_1_gate [last_gate [find_net u_regs.read_value\\\[1\\\]] sg13g2_nand3_1]
set read_3_gate [last_gate [find_net u_regs.read_value\\\[3\\\]] sg13g2_nand3_1]

set id_pin ""
foreach iterm [$read_0_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $id_select_n} { set id_pin $iterm }
}
set one_inst [take_spare inv [list [point_of $id_pin]]]
set one [new_net u_regs.read_id_bit_0_off]
[$one_inst findITerm Y] connect $one
puts "METAL u_regs.read_id_bit_0_off = inv of its tie-low input at [$one_inst getName]"
rewire $id_pin $one

set term_1_pin [$read_1_gate findITerm C]
set id_term_n  [gate nand2 u_regs.read_value_1_id_n [list [$term_1_pin getNet] $id_select_n] [list $term_1_pin]]
set id_term    [gate inv   u_regs.read_value_1_id [list $id_term_n] [list $term_1_pin]]
rewire $term_1_pin $id_term

set term_3_pin [$read_3_gate findITerm C]
set status_done_n [gate nand2 u_regs.read_status_done_n [list $status_select $done] [list $term_3_pin]]
set done_term_n   [gate nand2 u_regs.read_value_3_done_n [list [$term_3_pin getNet] $status_done_n] [list $term_3_pin]]
set done_term     [gate inv   u_regs.read_value_3_done [list $done_term_n] [list $term_3_pin]]
rewire $term_3_pin $done_term

# SCAN CHAINS
# Each new flop goes into the chain right before the register that it sits by, and takes over
# that register's scan input. The register's own scan output may run far to the next flop, over
# diodes that the flow placed, while a spare has none and no diode may be added here.

# The scan input or scan_out port that a net reaches through buffers only, or "".
proc scan_next {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  if {$depth == 8} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [cell_of $inst]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set found [scan_next $output [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc stitch_before {flop neighbour} {
  set scan_input [$neighbour findITerm SCD]
  set from [$scan_input getNet]
  rewire [$flop findITerm SCD] $from
  rewire $scan_input [pin_net $flop Q]
  puts "METAL scan [$from getName] -> [$flop getName] -> [$neighbour getName]"
}

stitch_before $mask_3_flop $mask_2_flop
stitch_before $done_flop $status_2_flop

proc endpoint_slack {flop kind corner} {
  set pin [get_pins [string map {\\ {}} [$flop getName]]/D]
  set paths [find_timing_paths -to $pin -path_delay $kind -scenes $corner]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Detailed-route wire length of the named nets that have wires, in um.
proc routed_length {names} {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend nets [string map {\\ {}} $name] }
  }
  if {[llength $nets] == 0} { return 0.0 }
  tee -variable log -quiet [list report_wire_length -net $nets -detailed_route]
  set total 0.0
  foreach {line length} [regexp -all -inline {detailed route wire length: ([0-9.]+)um} $log] {
    set total [expr {$total + $length}]
  }
  return $total
}

# A spare gate's function moves to the free spare of its kind nearest to a pin, and the gate
# goes back to its tie nets. This shortens a net that a distant spare drives into a gate pin.
proc move_gate {inst iterm} {
  global spare_pins used_spares free_spares tie_of
  regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
  lassign [dict get $spare_pins $kind] input_pins output_pin
  set moved [take_spare $kind [list [point_of $iterm]]]
  lassign [point_of $iterm] px py
  lassign [$inst getLocation] ox oy
  lassign [$moved getLocation] nx ny
  if {abs($nx - $px) + abs($ny - $py) > 0.8 * (abs($ox - $px) + abs($oy - $py))} {
    puts stderr "METAL no free $kind spare nearer to [[$iterm getInst] getName] than [$inst getName]"
    exit 1
  }
  foreach pin $input_pins {
    set net [[$inst findITerm $pin] getNet]
    rewire [$moved findITerm $pin] $net
    set tie [dict get $tie_of [$inst getName]/$pin]
    [$inst findITerm $pin] disconnect
    $tie setDoNotTouch 0
    [$inst findITerm $pin] connect $tie
    $tie setDoNotTouch 1
  }
  set net [[$inst findITerm $output_pin] getNet]
  [$inst findITerm $output_pin] disconnect
  [$moved findITerm $output_pin] connect $net
  dict set used_spares $kind [lsearch -all -inline -not -exact [dict get $used_spares $kind] [$inst getName]]
  dict lappend free_spares $kind $inst
  puts "METAL [$net getName] moves from [$inst getName] to [$moved getName] beside [[$iterm getInst] getName]"
}

# ROUTE, EXTRACT AND TIME
# Each round routes the nets that changed since the round before, extracts the result in a session
# of its own (an in-session extraction re-encodes the wires, which the router then misreads), and
# times the new endpoints. An endpoint short of hold takes a spare buffer in front of its D pin,
# since no cell may be added, and the next round routes that change.
set new_endpoints [list $mask_3_flop $done_flop $rdata_0_flop $rdata_1_flop $rdata_3_flop]
set hold_margin 0.01
set drc_report $eco_dir/route_drc.rpt
set round_places $places_before
set round_pins $pins_before
for {set round 0} {1} {incr round} {
  set touched [changed_nets $round_places $round_pins]
  if {$round == 0} { set wire_before [routed_length $touched] }
  puts "METAL round $round: [destroy_wires $touched] nets to route: [lsort $touched]"
  global_route -end_incremental -congestion_report_file $eco_dir/congestion_$round.rpt
  set violations [route_and_count]
  puts "METAL round $round: $violations violations after detailed routing"
  if {$violations > 0} {
    write_db $eco_dir/efw_failed.odb
    puts stderr "METAL $violations routing violations left, see $drc_report"
    exit 1
  }

  # No diode may be added. A net over the ratio whose driver is a spare gets the free spare of
  # that kind nearest to its violating pin, at most twice, and a net still over it fails the stage.
  # Jumpers from the global router were tried and found none: it read the ratio of route-7's
  # violating net as met, where the detailed check read 221 against 200.
  for {set antenna_round 0} {1} {incr antenna_round} {
    tee -variable antenna_log {check_antennas -verbose}
    if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
      puts stderr "METAL no antenna figure from check_antennas"
      exit 1
    }
    set antenna_pins {}
    foreach {line name pin} [regexp -all -inline -line {^Net: (\S+)\n\s+Pin:\s+(\S+)} $antenna_log] {
      dict lappend antenna_pins $name $pin
    }
    puts "METAL round $round: antenna violations on $antenna_nets nets after $antenna_round moves: [dict keys $antenna_pins]"
    if {$antenna_nets == 0} break
    if {$antenna_round == 2 || [dict size $antenna_pins] != $antenna_nets} {
      write_db $eco_dir/efw_failed.odb
      puts stderr "METAL $antenna_nets nets over the antenna ratio"
      exit 1
    }
    set move_places [instance_places]
    set move_pins [net_pins]
    global_route -start_incremental
    dict for {name pins} $antenna_pins {
      set driver_inst [driver [$block findNet $name]]
      if {$driver_inst eq "NULL" || ![regexp {^spare_g} [$driver_inst getName]]} {
        puts stderr "METAL $name is over the antenna ratio and has no spare driver to move"
        exit 1
      }
      set pin [lindex $pins 0]
      set pin_inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      move_gate $driver_inst [$pin_inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    }
    destroy_wires [changed_nets $move_places $move_pins]
    global_route -end_incremental -congestion_report_file $eco_dir/congestion_${round}_antenna.rpt
    set violations [route_and_count]
    if {$violations > 0} {
      write_db $eco_dir/efw_failed.odb
      puts stderr "METAL $violations routing violations after the antenna moves, see $drc_report"
      exit 1
    }
  }

  write_db $eco_dir/round_$round.odb
  set ::env(EXTRACT_ODB) $eco_dir/round_$round.odb
  set ::env(EXTRACT_SPEF) $eco_dir/round_$round.spef
  if {[catch {exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] \
        >@ stdout 2>@ stderr} message]} {
    puts stderr "METAL extraction of round $round failed: $message"
    exit 1
  }
  read_corner_spef $eco_dir/round_$round.spef
  set short {}
  foreach flop $new_endpoints {
    set setup [endpoint_slack $flop max slow]
    set hold [endpoint_slack $flop min fast]
    puts [format "METAL round %d: %-32s setup slow %7s  hold fast %7s" $round [$flop getName] $setup $hold]
    if {$setup eq "" || $hold eq ""} {
      puts stderr "METAL [$flop getName] has no timed path"
      exit 1
    }
    if {$setup < 0} {
      puts stderr "METAL [$flop getName] misses setup by [expr {-$setup}] ns"
      exit 1
    }
    if {$hold < $hold_margin} { lappend short $flop }
  }
  if {[llength $short] == 0} break
  if {$round == 3} {
    puts stderr "METAL hold still short after three buffer rounds: [lmap flop $short {$flop getName}]"
    exit 1
  }

  set round_places [instance_places]
  set round_pins [net_pins]
  global_route -start_incremental
  foreach flop $short {
    set data_pin [$flop findITerm D]
    set register [lindex [split [string map {\\ {}} [$flop getName]] $] 0]
    set delayed [gate buf [regsub -all {[^A-Za-z0-9_.]+} $register _]_hold_$round [list [$data_pin getNet]] [list $data_pin]]
    drive_d $flop $delayed
  }
}
file copy -force $eco_dir/round_$round.spef $eco_dir/efw.spef

# CHANGE COUNTS
check_placement -verbose
global_connect
check_supplies
set places_after [instance_places]
set fill_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { incr fill_after }
}
set cell_changes 0
foreach {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { incr cell_changes }
}
incr cell_changes [expr {[dict size $places_before] - [dict size $places_after]}]
if {$cell_changes != 0 || $fill_after != $fill_before} {
  puts stderr "METAL $cell_changes cells changed, fill $fill_before before and $fill_after after"
  exit 1
}
set wire_after [routed_length [dict keys $rerouted]]
set spare_line {}
dict for {kind names} $used_spares { lappend spare_line "$kind [llength $names]" }
set changes [format "spares used %s (%d in all), nets routed again %d, their wire %.1f um before and %.1f um after (%+.1f um), cells changed 0" \
  [join $spare_line ", "] [tcl::mathop::+ {*}[lmap {kind names} $used_spares {llength $names}]] \
  [dict size $rerouted] $wire_before $wire_after [expr {$wire_after - $wire_before}]]
puts "METAL CHANGES $changes"

# SCAN CHAIN LIST
# The chains are traced from each scan_in port to its scan_out port, through buffers.
set file [open $eco_dir/scan_chains.txt w]
puts $file [format "%-6s %-9s %6s  %-40s %s" chain domain length first last]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set next [scan_next $net]
  while {$next ne "" && [string match *_p_odb__dbITerm $next] && [llength $members] < 2000} {
    lappend members [$next getInst]
    set next [scan_next [pin_net [$next getInst] Q]]
  }
  if {$next eq "" || ![string match *_p_odb__dbBTerm $next] || [$next getName] ne "scan_out\[$index\]"} {
    puts stderr "METAL chain $index does not end at scan_out\[$index\]"
    exit 1
  }
  set clock [expr {$index < [dict get $scan_chains core_clk] ? "core_clk" : "axil_clk"}]
  puts $file [format "%-6d %-9s %6d  %-40s %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $file
puts [exec cat $eco_dir/scan_chains.txt]

# DATABASE, DEF AND NETLIST
write_db $eco_dir/efw.odb
write_def $eco_dir/efw.def
write_verilog -remove_cells $fill_cells $eco_dir/efw.v

# TIMING
report_slack after
set file [open $eco_dir/new_endpoints.rpt w]
foreach flop $new_endpoints {
  set line [format "%-32s setup slow %7s  hold fast %7s" [$flop getName] \
    [endpoint_slack $flop max slow] [endpoint_slack $flop min fast]]
  puts "METAL TIMING $line"
  puts $file $line
}
close $file

set file [open $eco_dir/summary.txt w]
puts $file "metal ECO from $eco_start, rules $eco_rules"
puts $file [exec cat $eco_dir/timing_before.rpt]
puts $file [exec cat $eco_dir/timing_after.rpt]
puts $file [exec cat $eco_dir/new_endpoints.rpt]
puts $file $changes
puts $file "run time [expr {[clock seconds] - $start_time}] s"
close $file
puts [exec cat $eco_dir/summary.txt]
