source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
# A stage that repairs hold or reports skew sets flow_corners before sourcing this file.
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {[info exists flow_corners]} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    read_liberty -corner $corner [set cell_lib_$corner]
    foreach lib [set sram_libs_$corner] { read_liberty -corner $corner $lib }
  }
} else {
  read_liberty $cell_lib_slow
  foreach lib $sram_libs_slow { read_liberty $lib }
}

# EXTRACTED PARASITICS
# One extraction with the kit flow's rules serves every corner. Each corner reads a copy whose
# capacitance unit is scaled as sign-off scales it, so that the flow times what sign-off times.
set spef_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_spef {spef} {
  global flow_corners spef_cap_scale
  foreach corner $flow_corners {
    set scaled $::env(FLOW_DIR)/[file tail [file rootname $spef]].$corner.[pid].spef
    exec sed -e "1,40s/^\\*C_UNIT .*/*C_UNIT [dict get $spef_cap_scale $corner] PF/" $spef > $scaled
    if {[exec grep -m1 -c "^\\*C_UNIT [dict get $spef_cap_scale $corner] PF" $scaled] != 1} {
      puts stderr "PARASITICS no capacitance unit in $spef"
      exit 1
    }
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

proc extract_and_read {spef} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_corner_spef $spef
}

set flow_dir $::env(FLOW_DIR)

# The SDC sees the same mode variables as in sign-off.
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE)   slow
set ::SIGNOFF_MODE   func
set ::SIGNOFF_CORNER slow_1p08V_125C
set ::SIGNOFF_ROLE   slow

# The pad cells are not loaded here, so only the patterns that match are applied.
proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# A warning while reading the SDC, such as a name that matches nothing, stops the flow.
proc read_constraints {} {
  tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
  puts $sdc_log
  set problems [regexp -all -line -inline -nocase {^.*(warning|error).*$} $sdc_log]
  if {[llength $problems] > 0} {
    puts stderr "SDC $::env(SDC_FILE): [llength $problems] problems"
    exit 1
  }
}

# Every timing endpoint must be constrained. Scan inputs that scan_replace left open are
# counted apart until the chains are stitched, since they carry no path at all.
proc check_constraints {} {
  set open_scan_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SCD SCE} && [$iterm getNet] eq "NULL"} {
        dict set open_scan_pins [string map {\\ {}} [$inst getName]]/$pin 1
      }
    }
  }
  set report $::env(FLOW_DIR)/check_setup.rpt
  check_setup -verbose > $report
  set file [open $report]
  set setup_log [read $file]
  close $file
  set problems 0
  set open_count 0
  set spare_count 0
  set section ""
  foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      puts "CONSTRAINTS $line"
      set section_spares 0
      # Ports without a delay are listed only, because the asynchronous resets carry a
      # set_max_delay in place of an input delay. Unclocked registers fail.
      if {[regexp {no clock|unclocked} $section]} {
        incr problems
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [regexp {unclocked} $section] && [spare_clock $pin]} {
      # An unused spare flop's clock is tied low, which is not a missing clock.
      incr spare_count
      incr section_spares
      if {[regexp {^There (is|are) ([0-9]+) } $section -> verb listed] && $section_spares == $listed} {
        incr problems -1
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && ![string match "*unconstrained endpoint*" $section]} {
      puts "CONSTRAINTS   $pin"
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      if {[dict exists $open_scan_pins [string map {\\ {}} $pin]]} {
        incr open_count
      } elseif {[bounded_endpoint $pin]} {
        # An asynchronous input carries set_max_delay with set_false_path -hold, so
        # check_setup lists its first stage although the late side is bounded.
        puts "CONSTRAINTS max delay only at $pin"
      } else {
        puts "CONSTRAINTS unconstrained endpoint $pin"
        incr problems
      }
    }
  }
  puts "CONSTRAINTS $open_count open scan inputs await chain stitching"
  puts "CONSTRAINTS $spare_count unused spare flops with a tied clock"
  if {$problems > 0} {
    puts stderr "CONSTRAINTS $problems problems in check_setup"
    exit 1
  }
}

proc bounded_endpoint {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    return 0
  }
  return [expr {[llength [find_timing_paths -to $pins -path_delay max]] > 0}]
}

# A net named like an instance is misread from the SPEF and rejected by Verilator.
proc check_net_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes] > 0} {
    puts stderr "NETS [llength $clashes] nets named like instances: [lrange $clashes 0 9]"
    exit 1
  }
}

# Macros must be placed, inside the core, on the manufacturing grid, on the site and row
# grid, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set problems 0
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "MACROS $name is [$inst getPlacementStatus]"
      incr problems
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "MACROS $name lies outside the core"
      incr problems
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} {
        puts "MACROS $name is off the manufacturing grid at $value"
        incr problems
      }
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 ||
        ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
      puts "MACROS $name is off the site and row grid"
      incr problems
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "MACROS [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        incr problems
      }
    }
  }
  puts "MACROS [llength $macros] checked, $problems problems"
  if {$problems > 0 || [llength $macros] == 0} {
    puts stderr "MACROS illegal macro placement"
    exit 1
  }
}

# Every supply pin must be on a supply net of its kind, and the grid must reach each pin.
# Before legalization cells sit off their rails, so only the grid and the fixed
# instances are checked there.
proc check_supplies {{placed 1}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] not on a $kind net"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    puts stderr "SUPPLY $unconnected supply pins unconnected"
    exit 1
  }
  set mode [expr {$placed ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$mode} result]} {
      puts stderr "SUPPLY $net: $result"
      exit 1
    }
  }
}

# One line per stage for the run summary. Hold is read at the fast corner once a tree exists.
proc stage_summary {stage {overflow -} {drc -}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
    } elseif {![$master isFiller]} {
      incr cells
      set area [expr {$area + $inst_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set line [format "%-13s cells %6d  area %9.0f um2  utilization %5.1f%%" $stage $cells $area \
    [expr {100 * ($area + $macro_area) / $core_area}]]
  set corners [sta::scenes]
  set slow [expr {"slow" in $corners ? "slow" : ""}]
  foreach clock {core_clk axil_clk} {
    lassign [clock_slack $clock max $slow] wns tns
    append line [format "  %s WNS %7.3f TNS %9.3f" $clock $wns $tns]
  }
  if {"fast" in $corners} {
    foreach clock {core_clk axil_clk} {
      lassign [clock_slack $clock min fast] wns tns
      append line [format "  %s hold %7.3f" $clock $wns]
    }
  }
  append line "  overflow $overflow  drc $drc  sdc [file tail $::env(SDC_FILE)]"
  set file [open $::env(FLOW_DIR)/$stage.summary w]
  puts $file $line
  close $file
  puts "SUMMARY $line"
}

# Worst slack and total negative slack of one clock's endpoints, in ns.
proc clock_slack {clock {side max} {corner ""}} {
  set options [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint {*}$options]
  set wns nan
  set tns 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$wns eq "nan" || $slack < $wns} { set wns $slack }
    if {$slack < 0} { set tns [expr {$tns + $slack}] }
  }
  return [list $wns $tns]
}

# The run summary: synthesis, then every stage that has written its line.
proc write_summary {} {
  set flow_dir $::env(FLOW_DIR)
  set file [open $::env(SYNTH_DIR)/cells_no_buffers.rpt]
  set text [read $file]
  close $file
  regexp -line {^\s*(\d+)\s+\S+\s+cells$} $text -> synth_cells
  regexp -line {Chip area for module '\\efw': ([0-9.]+)} $text -> synth_area
  set summary [open $flow_dir/summary.txt w]
  puts $summary [format "%-13s cells %6d  area %9.0f um2  (macros included, buffers and ties excluded)" \
    synth $synth_cells $synth_area]
  foreach stage {floorplan place_global place scan cts global_route route final} {
    if {![file exists $flow_dir/$stage.summary]} continue
    set file [open $flow_dir/$stage.summary]
    puts -nonewline $summary [read $file]
    close $file
  }
  close $summary
  puts [exec cat $flow_dir/summary.txt]
}
