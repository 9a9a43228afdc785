# Spare cells for metal-only changes after sign-off. Each group holds enough gates for a small
# state machine and sits in one spot, with every input on a tie-low cell of its own group, so that
# an ECO finds the group's cells and constants by name (spare_gNN_*) and rewires them in metal.
# A net may not share an instance's name, so tie cell spare_gNN_tie_K drives net spare_gNN_low_K.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENT
set spare_kinds {
  flop   sg13g2_sdfrbpq_1 2
  nand2  sg13g2_nand2_1   2
  nor2   sg13g2_nor2_1    2
  aoi21  sg13g2_a21oi_1   1
  oai21  sg13g2_o21ai_1   1
  mux2   sg13g2_mux2_1    1
  xor2   sg13g2_xor2_1    1
  inv    sg13g2_inv_2     2
  buf    sg13g2_buf_2     3
}
set spare_tie [lindex $tie_low 0]
set spare_tie_pin [lindex $tie_low 1]

# GROUP SPOTS
# One group for every bin of the grid that is well filled with logic, at the middle of that
# logic. The units where late changes are likeliest get extra groups on top, at the middles of
# their quarters (register block) or halves (framing and the two stream ports).
set bin [expr {round($spare_bin * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict incr bin_count $key
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0.0
    set bin_x($key) 0.0
    set bin_y($key) 0.0
  }
  set bin_area($key) [expr {$bin_area($key) + $area}]
  set bin_x($key) [expr {$bin_x($key) + $area * $x}]
  set bin_y($key) [expr {$bin_y($key) + $area * $y}]
}
set spots {}
foreach key [lsort [array names bin_area]] {
  if {$bin_area($key) < $spare_bin_fill * $bin * double($bin)} continue
  lappend spots [list spread [expr {round($bin_x($key) / $bin_area($key))}] [expr {round($bin_y($key) / $bin_area($key))}]]
}

proc unit_spots {prefixes parts} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        lappend points [$inst getLocation]
        break
      }
    }
  }
  lassign [median_point $points] mx my
  set spots {}
  foreach {west south} [lrange {1 1 0 1 1 0 0 0} 0 [expr {2 * $parts - 1}]] {
    set part {}
    foreach point $points {
      lassign $point x y
      if {$parts == 2} {
        if {($x < $mx) == $west} { lappend part $point }
      } elseif {($x < $mx) == $west && ($y < $my) == $south} {
        lappend part $point
      }
    }
    lappend spots [median_point $part]
  }
  return $spots
}

foreach {unit prefixes parts} $spare_units {
  foreach point [unit_spots $prefixes $parts] {
    lappend spots [list $unit {*}$point]
  }
}

# CELLS
# The cells of a group go on three rows around its spot, and legalization then packs them among
# the logic. Inputs are tied in turns, at most tie_max_fanout to a tie cell.
set row [expr {round($row_height * $dbu)}]
set group 0
set spare_area 0.0
set tie_loads {}
foreach spot $spots {
  lassign $spot unit gx gy
  set prefix [format spare_g%02d $group]
  set cells {}
  foreach {kind master count} $spare_kinds {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells ${prefix}_${kind}_$k $master
    }
  }
  set inputs 0
  foreach {name master} $cells {
    incr inputs [llength [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
      expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" ? 1 : [continue]}
    }]]
  }
  set ties [expr {($inputs + $tie_max_fanout - 1) / $tie_max_fanout}]
  for {set k 0} {$k < $ties} {incr k} {
    lappend cells ${prefix}_tie_$k $spare_tie
  }

  set width 0
  foreach {name master} $cells { incr width [[[ord::get_db] findMaster $master] getWidth] }
  set x0 [expr {$gx - $width / 6}]
  set x $x0
  set y [expr {$gy - $row}]
  set tie_nets {}
  for {set k 0} {$k < $ties} {incr k} {
    lappend tie_nets [odb::dbNet_create $block ${prefix}_low_$k]
  }
  set tie_index 0
  set tie_count 0
  foreach {name master_name} $cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr x [$master getWidth]
    if {$x - $x0 > $width / 3} {
      set x $x0
      incr y $row
    }
    if {$master_name eq $spare_tie} {
      [$inst findITerm $spare_tie_pin] connect [$block findNet [string map {_tie_ _low_} $name]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$tie_count == $tie_max_fanout} {
        incr tie_index
        set tie_count 0
      }
      $iterm connect [lindex $tie_nets $tie_index]
      incr tie_count
    }
  }
  # The tie nets are dont_touch, so that repair never buffers them. The cells are not, because
  # global_connect passes over a dont_touch cell and would leave its supply pins open.
  foreach net $tie_nets { $net setDoNotTouch 1 }
  dict lappend spare_groups $unit $prefix
  incr group
}

dict for {unit names} $spare_groups {
  puts "SPARES $unit: [llength $names] groups"
}
puts [format "SPARES %d groups, %.0f um2" $group $spare_area]
