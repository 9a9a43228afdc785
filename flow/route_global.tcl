set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] wire_rc.tcl]

# SRAM PIN DIODES
# The SRAM abstract has no antenna values, so a net across the macro's edge can break the
# kit's ratio in the GDS while check_antennas passes. Each SRAM input pin gets a diode below
# its pin, and each gate input that an SRAM output drives gets one beside its cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master sram_diode_[incr diode_count]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set outline [$sram getBBox]
      if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
        set y [expr {[$outline yMin] - round(2 * $row_height * $dbu)}]
      } else {
        set y [expr {[$outline yMax] + round($row_height * $dbu)}]
      }
      add_diode $net [$box xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
detailed_placement
global_connect
puts "GLOBAL ROUTE $diode_count diodes at SRAM pins"

# GLOBAL ROUTE
source [file join [file dirname [info script]] route_setup.tcl]
set_route_adjustments
tee -variable route_log [list global_route -allow_congestion \
  -congestion_report_file $flow_dir/6_congestion_markers.rpt -verbose]
set table [regexp -inline {Final congestion report.*?\nTotal[^\n]*\n} $route_log]
set file [open $flow_dir/6_congestion.rpt w]
puts $file [lindex $table 0]
close $file
if {![regexp -line {^Total\s.*\s(\d+)\s*$} [lindex $table 0] -> overflow]} {
  puts stderr "GLOBAL ROUTE no overflow figure in the log"
  exit 1
}
puts "GLOBAL ROUTE overflow $overflow"
if {$overflow > 0} {
  puts stderr "GLOBAL ROUTE $overflow overflow, see $flow_dir/6_congestion_markers.rpt"
  exit 1
}

# TIMING REPAIR
# Global-route parasitics read setup about 0.6 ns worse than placement's, so setup and hold
# are repaired once more, with the routes of moved cells redone incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_congestion_repair.rpt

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
