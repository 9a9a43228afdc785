source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/3_place_global.odb
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] wire_rc.tcl]

# ELECTRICAL REPAIR
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation $tie_separation [get_lib_pins */[join $tie_high /]]
repair_tie_fanout -separation $tie_separation [get_lib_pins */[join $tie_low /]]

# LEGALIZATION
detailed_placement

# A second pass catches the nets of the first pass's own buffers, some of which still
# exceed the 0.6 ns slew limit of the SRAM control pins.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement

# SRAM READ PATHS
source [file join [file dirname [info script]] capture_flops.tcl]
sram_read_report

stage_summary place
write_db $flow_dir/3_place.odb
