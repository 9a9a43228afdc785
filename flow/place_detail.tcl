source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/3_place_global.odb
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file

set block [ord::get_db_block]

# TIE CELLS
source [file join [file dirname [info script]] share_ties.tcl]
share_ties {*}$tie_high tie_high $tie_share_radius $tie_max_fanout
share_ties {*}$tie_low tie_low $tie_share_radius $tie_max_fanout

# PORT BUFFERS
# buffer_ports passes over dont_touch nets, so the scan port nets carry the mark for its run
# only. It also passes over inputs under case analysis, which get insert_buffer instead.
source [file join [file dirname [info script]] port_buffers.tcl]
set scan_nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend scan_nets [$bterm getNet] }
}
foreach net $scan_nets { $net setDoNotTouch 1 }
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach net $scan_nets { $net setDoNotTouch 0 }
foreach item [port_states $block] {
  lassign $item bterm state
  if {$state ne "bare" || [$bterm getIoType] ne "INPUT"} continue
  set name [regsub -all {\W} [$bterm getName] _]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $port_buffer \
    -buffer_name port_$name -net_name ${name}_buffered
}

# Later repair removes no buffer whose input or output net is dont_touch.
foreach item [port_states $block] {
  lassign $item bterm state
  if {$state eq "buffered"} { [$bterm getNet] setDoNotTouch 1 }
}

# ELECTRICAL REPAIR
# Where capture_keep_size is set, the fixed capture flops keep their size through repair, since a
# fixed flop that grows overlaps its neighbour and legalization moves only placed cells.
set capture_flops_fixed {}
if {$capture_keep_size} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      lappend capture_flops_fixed $inst
      $inst setDoNotTouch 1
    }
  }
}
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -placement
repair_design

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]

# LEGALIZATION
detailed_placement

# A second pass catches the nets of the first pass's own buffers, some of which still
# exceed the 0.6 ns slew limit of the SRAM control pins.
estimate_parasitics -placement
repair_design
foreach inst $capture_flops_fixed { $inst setDoNotTouch 0 }
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
if {$mirror_by_name} {
  source [file join [file dirname [info script]] mirror_cells.tcl]
  mirror_cells
} else {
  optimize_mirroring
}
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement

# SRAM READ PATHS, TIES AND PORTS
source [file join [file dirname [info script]] capture_flops.tcl]
sram_read_report
tie_report [list [lindex $tie_high 0] [lindex $tie_low 0]]
if {[port_buffer_report $block] > 0} {
  puts stderr "PORTS signal ports without a buffer"
  exit 1
}

# The capture flops are released once legal. Repair sizes them up later, and a fixed flop that
# grows overlaps its neighbour, since legalization moves only placed cells.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

stage_summary place
write_db $flow_dir/3_place.odb
