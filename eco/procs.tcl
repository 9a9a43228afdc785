# Instance places and net pins before the change, to count what moved and to find the
# nets that need new wires.
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# PARASITICS
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, as
# the C_UNIT of its SPEF. The timer reads copies with the same units, so repair sees sign-off's loads.
set corner_scales {slow 1.12 fast 0.88}

proc read_corner_spef {spef} {
  global corner_scales
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} $corner_scales {
    set copy [file rootname $spef].$corner.spef
    if {[regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" scaled] != 1} {
      puts stderr "ECO no C_UNIT line in $spef"
      exit 1
    }
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $copy
  }
}

# Worst setup and hold slack of each clock at both corners, in ns.
proc report_slack {label} {
  global eco_dir
  set file [open $eco_dir/timing_$label.rpt w]
  foreach clock {core_clk axil_clk} {
    foreach corner {slow fast} {
      lassign [clock_slack $clock max $corner] setup setup_tns
      lassign [clock_slack $clock min $corner] hold hold_tns
      set line [format "%-8s %-9s %-5s setup %7.3f tns %9.3f  hold %7.3f tns %8.3f" \
        $label $clock $corner $setup $setup_tns $hold $hold_tns]
      puts "ECO TIMING $line"
      puts $file $line
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_$label.rpt
  set violators [regexp -all -line {\(VIOLATED\)} [exec cat $eco_dir/electrical_$label.rpt]]
  puts "ECO TIMING $label electrical violators $violators"
  puts $file "$label electrical violators $violators"
  close $file
}

# CHANGED NETS
# A net whose pins changed, or that meets a new, resized or moved cell, loses its wires and is
# routed again. Every other wire stays.
proc changed_nets {places pins} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach {name pin_list} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $pin_list} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

set rerouted [dict create]
proc destroy_wires {names} {
  global rerouted
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  return [llength $names]
}

# DETAILED ROUTE
# The router stops on a wire that it reads as diagonal (DRT-1010): a turn followed by a point with
# its own extension. Each wire is read here as the router reads it, and such a net is routed again.
proc unreadable_wires {} {
  set names {}
  set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set op [$decoder next]
    set turn 0
    set last {0 0}
    while {$op != $odb::dbWireDecoder_END_DECODE} {
      # One segment as the router gathers it. A plain point after a turn ends it, and the next
      # one starts at the turn.
      set has_begin $turn
      if {$turn} { set begin $end }
      set has_end 0
      set turn 0
      while {1} {
        if {$op in $point_codes} {
          set point [lrange [$decoder getPoint] 0 1]
          if {$has_begin} {
            set end $point
            set has_end 1
          } else {
            set begin $point
            set has_begin 1
          }
        } elseif {$op in $via_codes && !$has_begin} {
          set begin $last
          set has_begin 1
        }
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_POINT && $has_end} {
          lassign $begin x0 y0
          lassign $end x1 y1
          lassign [$decoder getPoint] x2
          set turn [expr {($x0 == $x1) != ($x1 == $x2)}]
        }
        if {$op <= 3 || $op in $via_codes || $op == $odb::dbWireDecoder_END_DECODE || $turn} {
          set last [expr {$has_end ? $end : $begin}]
          break
        }
      }
      if {$has_end} {
        lassign $begin x0 y0
        lassign $end x1 y1
        if {$x0 != $x1 && $y0 != $y1} {
          lappend names [$net getName]
          break
        }
      }
    }
  }
  return $names
}

proc route_and_count {} {
  global drc_report route_max_iterations
  set unreadable [unreadable_wires]
  puts "ECO [destroy_wires $unreadable] nets with wires that the router cannot read: [lrange $unreadable 0 9]"
  detailed_route -output_drc $drc_report -droute_end_iter $route_max_iterations -verbose 1
  if {![file exists $drc_report]} {
    puts stderr "ECO no violation report from the router"
    exit 1
  }
  return [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
