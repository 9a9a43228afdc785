# The shapes of a supply net on the given layers. Vias count by their metal enclosures, since
# a stack that passes through a strap of the other net shorts the grid.
proc supply_shapes {net layers} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        set layer [[$cut getTechLayer] getName]
        if {$layer ni $layers} continue
        lappend shapes [list $layer [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
          [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
      }
    }
  }
  return $shapes
}

# Places where power and ground shapes overlap or abut, each counted once per micron and the
# first twenty printed with both shapes.
proc grid_shorts {block {layers {Metal5 TopMetal1}} {power VDD} {ground VSS} {bin_um 50}} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($bin_um * $dbu)}]
  set bins [dict create]

  # BIN THE GROUND SHAPES
  foreach shape [supply_shapes [$block findNet $ground] $layers] {
    lassign $shape layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $layer,$i,$j $shape
      }
    }
  }

  # COMPARE THE POWER SHAPES
  set found [dict create]
  foreach shape [supply_shapes [$block findNet $power] $layers] {
    lassign $shape layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![dict exists $bins $layer,$i,$j]} continue
        foreach other [dict get $bins $layer,$i,$j] {
          lassign $other - u0 v0 u1 v1
          if {$u0 > $x1 || $x0 > $u1 || $v0 > $y1 || $y0 > $v1} continue
          set key [format "%s at (%.0f, %.0f)" $layer \
            [expr {(max($x0, $u0) + min($x1, $u1)) / 2.0 / $dbu}] \
            [expr {(max($y0, $v0) + min($y1, $v1)) / 2.0 / $dbu}]]
          if {![dict exists $found $key]} {
            dict set found $key [list $shape $other]
          }
        }
      }
    }
  }

  set count [dict size $found]
  set shown 0
  foreach key [lsort -dictionary [dict keys $found]] {
    if {$shown == 20} {
      puts "GRID ... [expr {$count - $shown}] more"
      break
    }
    lassign [dict get $found $key] power_shape ground_shape
    puts "GRID $power against $ground on $key"
    foreach net [list $power $ground] shape [list $power_shape $ground_shape] {
      lassign $shape layer x0 y0 x1 y1
      puts [format "GRID   %s %s (%.3f, %.3f) to (%.3f, %.3f)" $net $layer \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    incr shown
  }
  puts "GRID $count places where $power and $ground shapes touch on [join $layers {, }]"
  return $count
}
