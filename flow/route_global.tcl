set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file
check_net_names

# SRAM INPUT DIODES
source [file join [file dirname [info script]] sram_diodes.tcl]

# GLOBAL ROUTE
source [file join [file dirname [info script]] route_setup.tcl]
set_route_adjustments
route_and_check first

# ANTENNAS
# Diodes and jumpers load and lengthen nets, so they go in ahead of repair, which then sees
# them. Nets that repair reroutes are checked again after detailed routing.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# REPAIR ON THE ROUTES
# Global-route parasitics read setup about 0.6 ns worse than placement's. Setup and electrical
# repair therefore run on the routes that detailed routing follows, in the router's incremental
# mode, which reroutes every changed net and keeps its guides. Hold was repaired at the clock
# tree with its own margin, so only what setup repair disturbs is mended here. Setup repair can
# undo buffering and overload a driver, so electrical repair runs on both sides of it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
if {$route_global_hold} {
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent
}
detailed_placement
check_placement -verbose
route_and_check incremental -end_incremental

# The incremental route takes some repaired nets round the SRAMs, so those are repaired again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
check_placement -verbose
set overflow [route_and_check electrical -end_incremental]

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_route_timing 6
check_antennas
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_electrical.rpt

global_connect
check_supplies
stage_summary global_route $overflow
write_summary
write_db $flow_dir/6_global_route.odb
