set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/6_repair.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] wire_rc.tcl]

# GLOBAL ROUTE
source [file join [file dirname [info script]] route_setup.tcl]
set_route_adjustments
set overflow [route_and_check final]

# ANTENNAS
estimate_parasitics -global_routing
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
foreach clock {core_clk axil_clk} {
  report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $flow_dir/6_setup_$clock.rpt
  report_checks -path_delay min -path_group $clock -scenes fast -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $flow_dir/6_hold_$clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_electrical.rpt

global_connect
check_supplies
stage_summary global_route $overflow
write_summary
write_db $flow_dir/6_global_route.odb
