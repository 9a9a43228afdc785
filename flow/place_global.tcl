source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/2_floorplan.odb
read_constraints
check_constraints
check_macros
check_supplies 0

# CAPTURE FLOPS
source [file join [file dirname [info script]] capture_flops.tcl]
if {[place_capture_flops $macro_halo $capture_max_shift] > 0} {
  puts stderr "CAPTURE flops left without a place"
  exit 1
}

# GUIDES
source [file join [file dirname [info script]] place_guides.tcl]
set held [place_guides $placement_guides]

# GLOBAL PLACEMENT
# Timing-driven mode is off. Until the chains are stitched the scan inputs are open, and its
# net weights would follow an incomplete netlist.
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file
global_placement -density $place_density \
  -pad_left $place_pad_global -pad_right $place_pad_global

# The guided registers are left to legalization and repair from here on.
foreach inst $held { $inst setPlacementStatus PLACED }

global_connect
check_supplies 0
estimate_parasitics -placement
stage_summary place_global
write_db $flow_dir/3_place_global.odb
