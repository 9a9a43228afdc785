set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints
source $wire_rc_file
set final_dir $::env(FINAL_DIR)

check_net_names

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches.
write_db $final_dir/efw.odb
write_def $final_dir/efw.def
write_verilog -remove_cells $fill_cells $final_dir/efw.v

# TIMING
source [file join [file dirname [info script]] route_setup.tcl]
extract_and_read $final_dir/efw.spef
report_route_timing 8
set drc [lindex [regexp -inline {ROUTE (\d+) violations} [exec cat $flow_dir/7_route.log]] 1]
stage_summary final - $drc
write_summary
