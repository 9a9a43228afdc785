proc is_flop_data {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "D" && [$master findMTerm CLK] ne "NULL"}]
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

# The flops that capture one SRAM's read data, found from its A_DOUT pins: a flop whose D is
# on the pin's net, or on the output net of a single cell that the pin drives. Returns a list
# of {pin flop} pairs and, in the variable named by logic_var, the pins that reach anything else.
proc capture_flops {macro {logic_var ""}} {
  if {$logic_var ne ""} { upvar 1 $logic_var logic }
  set logic {}
  set pairs {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set other 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_flop_data $load]} {
        lappend pairs [list $iterm [$load getInst]]
        continue
      }
      set output [single_output [$load getInst]]
      set next [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$next eq "NULL"} {
        incr other
        continue
      }
      foreach second [$next getITerms] {
        if {![$second isInputSignal]} continue
        if {[is_flop_data $second]} {
          lappend pairs [list $iterm [$second getInst]]
        } else {
          incr other
        }
      }
    }
    if {$other > 0} { lappend logic [list $iterm $other] }
  }
  return $pairs
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The site in a row nearest to target that leaves width free of the spans already taken, or
# an empty string if there is none within max_shift.
proc free_site {row spans target width max_shift} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set nearest [expr {$origin + round(double($target - $origin) / $site) * $site}]
  for {set step 0} {$step * $site <= $max_shift + $site} {incr step} {
    foreach x [list [expr {$nearest + $step * $site}] [expr {$nearest - $step * $site}]] {
      if {abs($x - $target) > $max_shift} continue
      if {$x < $origin || $x + $width > [$box xMax]} continue
      set clear 1
      foreach span $spans {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} { set clear 0 }
      }
      if {$clear} { return $x }
    }
  }
  return ""
}

# Each capture flop goes into the nearest row outside the halo on the SRAM's pin edge, at the
# free site nearest its pin, and is fixed there. A row takes a flop only within max_shift of
# its pin. The flops are wider than the pin pitch, so they fill two or more rows.
proc place_capture_flops {halo_um max_shift_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set max_shift [expr {round($max_shift_um * $dbu)}]
  set total 0
  set problems 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pairs [capture_flops $macro logic]
    foreach item $logic {
      lassign $item iterm count
      puts "CAPTURE [$macro getName]/[[$iterm getMTerm] getName] also drives $count pins of logic"
    }
    if {[llength $pairs] == 0} continue

    # PIN EDGE AND ROWS
    set pin_y [lindex [iterm_center [lindex $pairs 0 0]] 1]
    set south [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
      if {$south && [$row_box yMax] <= [$box yMin] - $halo} {
        lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row]
      } elseif {!$south && [$row_box yMin] >= [$box yMax] + $halo} {
        lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row]
      }
    }
    set candidates [lsort -integer -index 0 $candidates]
    if {[llength $candidates] == 0} {
      puts "CAPTURE no row outside the halo on the pin edge of [$macro getName]"
      incr problems [llength $pairs]
      continue
    }

    # PLACEMENT IN PIN ORDER
    set keyed [lmap pair $pairs {list [lindex [iterm_center [lindex $pair 0]] 0] {*}$pair}]
    set spans [dict create]
    foreach item [lsort -integer -index 0 $keyed] {
      lassign $item pin_x iterm flop
      set width [[$flop getMaster] getWidth]
      set target [expr {$pin_x - $width / 2}]
      set placed 0
      foreach candidate $candidates {
        set row [lindex $candidate 1]
        set taken [expr {[dict exists $spans $row] ? [dict get $spans $row] : {}}]
        set x [free_site $row $taken $target $width $max_shift]
        if {$x eq ""} continue
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        dict lappend spans $row [list $x [expr {$x + $width}]]
        set placed 1
        break
      }
      if {!$placed} {
        puts "CAPTURE no row for [$flop getName] within $max_shift_um um of its pin"
        incr problems
      }
      incr total $placed
    }
    puts [format "CAPTURE %-34s %2d flops in %d rows, %s edge, first row %.2f um from the pins" \
      [$macro getName] [llength $pairs] [dict size $spans] [expr {$south ? "south" : "north"}] \
      [expr {double([lindex $candidates 0 0]) / $dbu}]]
  }
  puts "CAPTURE $total flops placed and fixed"
  return $problems
}

# For each SRAM: A_DOUT pins that reach a flop directly, pins that drive a buffer, pins of
# other logic on A_DOUT nets, the largest A_DOUT load, and the worst setup slack through A_DOUT.
proc sram_read_report {} {
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  puts [format "SRAM %-34s %6s %8s %5s %12s %10s" macro direct buffered logic "max cap fF" "slack ns"]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    set direct 0
    set buffered 0
    set logic {}
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set kinds [dict create flop 0 buffer 0 logic 0]
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_flop_data $load]} {
          dict incr kinds flop
        } elseif {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          dict incr kinds buffer
        } else {
          dict incr kinds logic
          lappend logic "[[$iterm getMTerm] getName] to [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      if {[dict get $kinds flop] > 0 && [dict get $kinds buffer] == 0} { incr direct }
      if {[dict get $kinds buffer] > 0} { incr buffered }
    }
    set max_cap 0.0
    set pins [get_pins $name/A_DOUT*]
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set max_cap [expr {max($max_cap, [$net capacitance $scene max])}]
    }
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts [format "SRAM %-34s %6d %8d %5d %12.1f %10s" $name $direct $buffered [llength $logic] \
      [expr {$max_cap * 1e15}] $slack]
    foreach line $logic { puts "SRAM   logic on $line" }
  }
}
