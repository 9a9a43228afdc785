proc hilbert_index {x y order} {
  set index 0
  for {set size [expr {$order / 2}]} {$size > 0} {set size [expr {$size / 2}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Indexes stored in the buckets of an array (by radius-sized squares) around a point.
proc nearby {array_name x y radius} {
  upvar 1 $array_name buckets
  set found {}
  for {set bx [expr {$x / $radius - 1}]} {$bx <= $x / $radius + 1} {incr bx} {
    for {set by [expr {$y / $radius - 1}]} {$by <= $y / $radius + 1} {incr by} {
      if {[info exists buckets($bx,$by)]} { lappend found {*}$buckets($bx,$by) }
    }
  }
  return $found
}

proc median_point {points} {
  set middle [expr {([llength $points] - 1) / 2}]
  return [list [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle] \
    [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]]
}

# The net must not take the instance's name: Verilator refuses a netlist where they match.
proc new_tie {block master port name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $port] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# Rebuild the tie cells of one kind so that each drives up to max_fanout loads, every one within
# radius_um of the tie. Groups are seeded in Hilbert order, so they follow the placement. A port
# keeps a tie of its own, because the scan stage deletes every cell on a scan_out tie net.
proc share_ties {cell port name_prefix radius_um max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set radius [expr {round($radius_um * $dbu)}]

  # LOADS OF THE PRESENT TIE CELLS
  set loads {}
  set ports {}
  set old_insts {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lappend old_insts $inst
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    lappend old_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] { lappend ports $bterm }
  }
  set before [llength $old_insts]
  foreach iterm $loads { $iterm disconnect }
  foreach bterm $ports { $bterm disconnect }
  foreach inst $old_insts { odb::dbInst_destroy $inst }
  foreach net $old_nets { odb::dbNet_destroy $net }

  # PORT TIES
  set count 0
  foreach bterm $ports {
    lassign [pin_center $bterm] x y
    $bterm connect [new_tie $block $master $port ${name_prefix}_[incr count] $x $y]
  }

  # BUCKETS AND SEED ORDER
  set points [lmap iterm $loads {pin_center $iterm}]
  set order {}
  set cell_size [expr {round(2.0 * $dbu)}]
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x y
    lappend bucket([expr {$x / $radius}],[expr {$y / $radius}]) $i
    lappend order [list [hilbert_index [expr {$x / $cell_size}] [expr {$y / $cell_size}] 4096] $i]
  }
  set free [lrepeat [llength $points] 1]

  # GROUPS
  # A group takes its seed's nearest free loads. Its tie goes to the median of their pins, and
  # a load farther than the radius from there is freed again.
  set groups {}
  set centers {}
  foreach item [lsort -integer -index 0 $order] {
    set seed [lindex $item 1]
    if {![lindex $free $seed]} continue
    lassign [lindex $points $seed] sx sy
    set near {}
    foreach i [nearby bucket $sx $sy $radius] {
      if {$i == $seed || ![lindex $free $i]} continue
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance <= $radius} { lappend near [list $distance $i] }
    }
    set members [list $seed]
    foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$max_fanout - 2}]] {
      lappend members [lindex $pair 1]
    }
    lassign [median_point [lmap i $members {lindex $points $i}]] cx cy
    set group {}
    foreach i $members {
      lassign [lindex $points $i] x y
      if {$i == $seed || abs($x - $cx) + abs($y - $cy) <= $radius} {
        lappend group $i
        lset free $i 0
      }
    }
    lappend groups $group
    lappend centers [list $cx $cy]
    lappend ties([expr {$cx / $radius}],[expr {$cy / $radius}]) [expr {[llength $groups] - 1}]
  }

  # PART-FILLED GROUPS
  # The sweep leaves part-filled groups behind it. Smallest first, a group is dissolved when
  # each of its loads finds another group with room whose tie lies within the radius.
  set sizes [lmap group $groups {llength $group}]
  set by_size {}
  for {set g 0} {$g < [llength $groups]} {incr g} {
    lappend by_size [list $g [lindex $sizes $g]]
  }
  foreach item [lsort -integer -index 1 $by_size] {
    set g [lindex $item 0]
    set size [lindex $sizes $g]
    if {$size == 0 || $size >= $max_fanout} continue
    set moves {}
    set trial $sizes
    foreach i [lindex $groups $g] {
      lassign [lindex $points $i] x y
      set best ""
      foreach h [nearby ties $x $y $radius] {
        if {$h == $g || [lindex $trial $h] == 0 || [lindex $trial $h] >= $max_fanout} continue
        lassign [lindex $centers $h] hx hy
        set distance [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $h]
        }
      }
      if {$best eq ""} break
      set h [lindex $best 1]
      lset trial $h [expr {[lindex $trial $h] + 1}]
      lappend moves [list $i $h]
    }
    if {[llength $moves] < $size} continue
    foreach move $moves {
      lassign $move i h
      lset groups $h [concat [lindex $groups $h] $i]
    }
    set sizes $trial
    lset sizes $g 0
    lset groups $g {}
  }

  # ONE TIE PER GROUP
  foreach group $groups center $centers {
    if {[llength $group] == 0} continue
    set net [new_tie $block $master $port ${name_prefix}_[incr count] {*}$center]
    foreach i $group { [lindex $loads $i] connect $net }
  }
  puts "TIES $cell: $before cells for [llength $loads] loads and [llength $ports] ports -> $count"
}

# Count, largest fanout, largest span (half perimeter of the net's pins) and load of the tie
# nets, and the farthest load from its tie, apart for SRAM pins, whose ties stand outside the halo.
proc tie_report {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set count 0
  set fanout 0
  set span 0
  set reach [dict create cell 0 sram 0]
  set load 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cells} continue
    incr count
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lassign [pin_center $iterm] tx ty
      set xs [list $tx]
      set ys [list $ty]
      set pins 0
      foreach bterm [$net getBTerms] {
        incr pins
        lassign [pin_center $bterm] x y
        lappend xs $x
        lappend ys $y
      }
      foreach pin [$net getITerms] {
        if {$pin eq $iterm} continue
        incr pins
        lassign [pin_center $pin] x y
        lappend xs $x
        lappend ys $y
        set kind [expr {[[[$pin getInst] getMaster] isBlock] ? "sram" : "cell"}]
        dict set reach $kind [expr {max([dict get $reach $kind], abs($x - $tx) + abs($y - $ty))}]
      }
      set fanout [expr {max($fanout, $pins)}]
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [expr {max($span, [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])}]
      set load [expr {max($load, [[get_nets [$net getName]] capacitance $scene max])}]
    }
  }
  puts [format "TIES %d tie cells, largest fanout %d, largest span %.1f um, largest load %.1f fF" \
    $count $fanout [expr {double($span) / $dbu}] [expr {$load * 1e15}]]
  puts [format "TIES farthest load %.1f um from its tie, farthest SRAM pin %.1f um" \
    [expr {double([dict get $reach cell]) / $dbu}] [expr {double([dict get $reach sram]) / $dbu}]]
  return $count
}
