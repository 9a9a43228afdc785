set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_thread_count $route_thread_count

read_db $flow_dir/6_global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file

# DETAILED ROUTE
# The router stops after a fixed number of passes. A run that has not reached zero by then is
# not converging, and the stage fails with the violations reported.
set drc_report $flow_dir/7_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_max_iterations \
  -drc_report_iter_step 5 -verbose 1
if {![file exists $drc_report]} {
  puts stderr "ROUTE no violation report from the router"
  exit 1
}
set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
puts "ROUTE $violations violations after detailed routing"
if {$violations > 0} {
  write_db $flow_dir/7_route_failed.odb
  puts stderr "ROUTE $violations violations left, see $drc_report"
  exit 1
}

# ANTENNAS
# Nets still over the ratio get diodes and are routed again, at most twice.
for {set round 0} {1} {incr round} {
  tee -variable antenna_log {check_antennas -verbose}
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    puts stderr "ROUTE no antenna figure from check_antennas"
    exit 1
  }
  puts "ROUTE antenna violations on $antenna_nets nets after round $round"
  if {$antenna_nets == 0 || $round == 2} break
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $drc_report -droute_end_iter $route_max_iterations -verbose 1
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  puts "ROUTE $violations violations after antenna round [expr {$round + 1}]"
  if {$violations > 0} {
    write_db $flow_dir/7_route_failed.odb
    puts stderr "ROUTE $violations violations left, see $drc_report"
    exit 1
  }
}

global_connect
check_supplies
write_db $flow_dir/7_route.odb

# TIMING
# The database is written first, because extraction drops the router's patches.
source [file join [file dirname [info script]] route_setup.tcl]
extract_and_read $flow_dir/7_route.spef
report_route_timing 7
stage_summary route - $violations
write_summary
