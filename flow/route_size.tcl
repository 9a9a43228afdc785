set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_thread_count $route_thread_count

read_db $flow_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file
source [file join [file dirname [info script]] route_setup.tcl]
set block [ord::get_db_block]

estimate_parasitics -placement
read_corner_spef $flow_dir/7_eco.spef
report_route_timing 7_size_before

# SLOW DRIVERS ON FAILING PATHS
# On efw3 the timing ECO left level-2 curve paths a few ps short, each through weak logic
# driving long wires (a sg13g2_buf_2 at 0.39 pF and 1.2 ns slew). Further ECO passes moved the
# clock trim back and forth and did not size these drivers up, so every logic cell on a path
# under the margin whose output slew is over size_slew takes the next drive up, in place.
set size_margin 0.05                       ;# ns of setup, on extracted parasitics
set size_slew   0.30                       ;# ns at the driver's output, slow corner

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
set cells_before [cell_state]

global_route -start_incremental

set sized [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $size_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property $pin slew_max] < $size_slew} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [$inst getName]
    if {[dict exists $sized $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [[$inst getMaster] getName]
    if {[regexp {_(s?df|dl|s?lgcp|antenna|tie)} $master]} continue
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} continue
    set stronger [lindex [get_lib_cells -quiet */$stem[expr {$drive * 2}]] 0]
    if {$stronger eq "" || [get_property $stronger dont_use]} continue
    replace_cell [get_cells [string map {\\ {}} $name]] $stronger
    dict set sized $name "$master -> [get_property $stronger name]"
  }
}
dict for {name change} $sized {
  puts "SIZE $name $change"
}
puts "SIZE [dict size $sized] drivers sized up on paths under $size_margin ns"

# OPEN NETS
# In efw3's third ECO pass no resistor of the extracted tie net spare_g03_low_2 joined the
# tie's branch to its other five pins, so sign-off's parasitics check failed on it, while LVS
# passed. Routing the net again gave the same wires. The pins that extraction leaves apart
# from their driver therefore move to the spare tie of the same group and kind with the
# fewest loads, and any other open net is routed again.
proc spef_root {parents node} {
  upvar $parents parent
  while {[info exists parent($node)]} { set node $parent($node) }
  return $node
}
proc open_nets {spef} {
  set names [dict create]
  set open [dict create]
  set net ""
  set file [open $spef]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      "*D_NET" {
        set net [lindex $fields 1]
        set pins {}
        set driver ""
        array unset parent
      }
      "*I" - "*P" {
        if {$net ne ""} {
          lappend pins [lindex $fields 1]
          if {[lindex $fields 2] eq "O"} { set driver [lindex $fields 1] }
        }
      }
      "*END" {
        if {$net ne "" && [llength $pins] > 1} {
          set roots [lsort -unique [lmap pin $pins {spef_root parent $pin}]]
          if {[llength $roots] > 1} {
            set apart {}
            if {$driver ne ""} {
              set root [spef_root parent $driver]
              foreach pin $pins {
                if {[spef_root parent $pin] eq $root} continue
                regexp {^(\*[0-9]+):(.+)$} $pin -> id term
                lappend apart [list $id $term]
              }
            }
            dict set open $net $apart
          }
        }
        set net ""
      }
      default {
        if {$net eq "" && [regexp {^(\*[0-9]+) (.+)$} $line -> id name]} {
          dict set names $id $name
        } elseif {$net ne "" && [info exists resistors] && [llength $fields] >= 4} {
          set a [spef_root parent [lindex $fields 1]]
          set b [spef_root parent [lindex $fields 2]]
          if {$a ne $b} { set parent($a) $b }
        }
      }
    }
    if {[lindex $fields 0] eq "*RES"} { set resistors 1 }
    if {[lindex $fields 0] in {"*CAP" "*D_NET" "*END"}} { unset -nocomplain resistors }
  }
  close $file
  set result [dict create]
  dict for {id apart} $open {
    dict set result [dict get $names $id] [lmap pin $apart {
      list [dict get $names [lindex $pin 0]] [lindex $pin 1]
    }]
  }
  return $result
}

proc net_loads {net} {
  return [llength [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
}

set reroute {}
dict for {name apart} [open_nets $flow_dir/7_eco.spef] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "SIZE no net $name in the database"
    exit 1
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
  }
  set target ""
  if {$tie ne "" && [regexp {^(spare_g[0-9]+_tie_)[0-9]+$} [$tie getName] -> group] && [llength $apart] > 0} {
    foreach other [$block getInsts] {
      if {$other eq $tie || ![string match ${group}* [$other getName]]} continue
      if {[$other getMaster] ne [$tie getMaster]} continue
      set other_net [[lindex [lmap iterm [$other getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      if {$other_net eq "NULL" || [net_loads $other_net] + [llength $apart] > 8} continue
      if {$target eq "" || [net_loads $other_net] < [net_loads $target]} { set target $other_net }
    }
  }
  foreach pin $apart {
    if {[$block findInst [lindex $pin 0]] eq "NULL"} { set target "" }
  }
  if {$target ne ""} {
    foreach pin $apart {
      lassign $pin inst_name term
      set iterm [[$block findInst $inst_name] findITerm $term]
      $net setDoNotTouch 0
      $target setDoNotTouch 0
      $iterm disconnect
      $iterm connect $target
      $net setDoNotTouch 1
      $target setDoNotTouch 1
    }
    puts "SIZE $name: [llength $apart] pins apart from its tie move to [$target getName]"
    lappend reroute $name [$target getName]
    continue
  }
  # Reconnecting a pin marks the net for the incremental global route.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $held
  puts "SIZE $name is open in extraction and is routed again"
  lappend reroute $name
}

# LEGALIZE AND ROUTE THE CHANGES
# Unchanged cells are locked while the sized ones are legalized, and every net that meets a
# sized or moved cell is routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $sized [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [dict create]
foreach name $reroute {
  set net [$block findNet $name]
  dict set changed [$net getName] $net
}
dict for {name value} [cell_state] {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $value} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "SIZE [dict size $changed] nets to route again"
route_and_check size -end_incremental

set drc_report $flow_dir/7_size_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_max_iterations -verbose 1
set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
puts "SIZE $violations violations after detailed routing"
if {$violations > 0} {
  write_db $flow_dir/7_size_failed.odb
  puts stderr "SIZE $violations violations left, see $drc_report"
  exit 1
}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    puts stderr "SIZE $name has no wire after routing"
    exit 1
  }
}
tee -variable antenna_log {check_antennas -verbose}
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets] || $antenna_nets > 0} {
  write_db $flow_dir/7_size_failed.odb
  puts stderr "SIZE antenna violations after routing, or no antenna figure"
  exit 1
}
global_connect
check_supplies
write_db $flow_dir/7_eco.odb

# TIMING
extract_and_read $flow_dir/7_eco.spef
report_route_timing 7_size
stage_summary size - 0
write_summary
