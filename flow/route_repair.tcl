set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] wire_rc.tcl]

# GLOBAL ROUTE
source [file join [file dirname [info script]] route_setup.tcl]
set_route_adjustments
route_and_check first

# SETUP REPAIR
# Global-route parasitics read setup about 0.6 ns worse than placement's, so setup is
# repaired once more, in the router's incremental mode, which keeps the parasitics of
# changed nets current. Hold is left to the routed database: there each hold buffer made
# the incremental router search for a way round the SRAMs, and 700 took over half an hour.
# The placement is written without the closing incremental route, and the next stage routes
# it from the start.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supplies
write_db $flow_dir/6_repair.odb
