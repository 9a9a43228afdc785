set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_thread_count $route_thread_count

read_db $flow_dir/7_route.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
set_route_adjustments
foreach corner $flow_corners {
  read_spef -corner $corner $flow_dir/7_route.spef
}
set block [ord::get_db_block]

# TIMING ECO ON THE ROUTED DATABASE
# Setup and then hold are repaired here, on extracted parasitics. At global route each hold
# buffer made the incremental router search round the SRAMs. Only new and resized cells move.
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "ECO before repair: setup WNS %.3f ns, hold WNS %.3f ns" [expr {$setup_before * 1e9}] [expr {$hold_before * 1e9}]]
set changed_nets {}
set locked {}
if {$setup_before < 0 || $hold_before < 0} {
  set instances_before [dict create]
  foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  # Pin swaps, clones and removed buffers change nets that the loop below would miss.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [expr {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [[$inst getMaster] getName]}]
    if {$new} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] 1 }
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  puts "ECO [dict size $changed_nets] nets rerouted after repair"

  set drc_report $flow_dir/7_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $route_max_iterations -verbose 1
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  puts "ECO $violations violations after detailed routing"
  if {$violations > 0} {
    write_db $flow_dir/7_eco_failed.odb
    puts stderr "ECO $violations violations left, see $drc_report"
    exit 1
  }
}

global_connect
check_supplies
write_db $flow_dir/7_eco.odb

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/7_eco.spef
puts [format "ECO after repair: setup WNS %.3f ns, hold WNS %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
stage_summary eco - 0
write_summary
