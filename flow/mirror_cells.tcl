# Flips placed cells about their vertical axis where that shortens the half-perimeter wire length of
# their nets, in an order fixed by the design alone. optimize_mirroring takes its candidates from a
# table hashed on object addresses, so two runs of the same database can flip different cells.
# Candidates are the movable core cells with a pin on the edge of a net's box, taken from the
# longest net down, nets of equal length by name. Supply nets and nets of over max_pins pins are
# left out of the length, as optimize_mirroring leaves them out.

proc mirror_cells {{max_pins 100}} {
  set block [ord::get_db_block]

  # NET BOXES
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] > $max_pins} continue
    set name [$net getName]
    set box [$net getTermBBox]
    set boxes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend nets [list $name [expr {[$box dx] + [$box dy]}] $net]
  }
  set nets [lsort -integer -decreasing -index 1 [lsort -index 0 $nets]]

  # CANDIDATES
  set candidates {}
  foreach item $nets {
    lassign $item name length net
    lassign $boxes($name) x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {$x != $x_min && $x != $x_max && $y != $y_min && $y != $y_max} continue
      set inst_name [$inst getName]
      if {[info exists seen($inst_name)]} continue
      set seen($inst_name) 1
      lappend candidates $inst
    }
  }

  # FLIPS
  set flipped 0
  set total_before [mirror_length boxes]
  foreach inst $candidates {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set name [$net getName]
      if {[info exists boxes($name)]} { lappend names $name $net }
    }
    set before 0
    set saved {}
    foreach {name net} $names {
      lassign $boxes($name) x_min y_min x_max y_max
      incr before [expr {$x_max - $x_min + $y_max - $y_min}]
      lappend saved $name $boxes($name)
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set after 0
    foreach {name net} $names {
      set box [$net getTermBBox]
      set boxes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr after [expr {[$box dx] + [$box dy]}]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
      array set boxes $saved
    } else {
      incr flipped
    }
  }
  set total_after [mirror_length boxes]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "MIRROR %d of %d candidates flipped, net length %.1f um before, %.1f um after" \
    $flipped [llength $candidates] [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]
  return $flipped
}

proc mirror_length {boxes_name} {
  upvar $boxes_name boxes
  set total 0
  foreach name [array names boxes] {
    lassign $boxes($name) x_min y_min x_max y_max
    incr total [expr {$x_max - $x_min + $y_max - $y_min}]
  }
  return $total
}
