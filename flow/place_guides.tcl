# Registers of a unit that the data flow puts elsewhere than the placer would, found by name and
# held in a box during global placement. Only registers keep their names after synthesis, and
# their logic follows them. Each guide is a name, a list of instance patterns and a box kind:
# level2 is band B from the east edge of the level-1 SRAMs to the east edge of u_lb2, and east is
# band B over the last guide_east_width of the core, filled from the east edge. Where the east
# column holds only u_al_1 and u_al_0, east_band is the band between them over the column's width,
# and east_pins the same band over the last guide_east_width, filled from the east edge.
proc sram_box {slot} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[macro_slot [$inst getName]] eq $slot} { return [$inst getBBox] }
  }
  error "GUIDES no SRAM in slot $slot"
}

proc place_guides {guides} {
  global macro_halo guide_east_width row_height site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set core [$block getCoreArea]
  set row_dbu [expr {round($row_height * $dbu)}]
  set site_dbu [expr {round($site_width * $dbu)}]

  set held {}
  foreach {name patterns kind} $guides {
    # Band B lies between the bottom row of SRAMs and the row above it.
    set band_low [expr {[[sram_box u_lb1_1] yMax] + $halo}]
    set band_high [expr {[[sram_box u_lb1_0] yMin] - $halo}]
    switch $kind {
      level2 {
        set x_low [expr {[[sram_box u_lb1_0] xMax] + $halo}]
        set x_high [[sram_box u_lb2] xMax]
      }
      east {
        set x_high [$core xMax]
        set x_low [expr {$x_high - round($guide_east_width * $dbu)}]
      }
      east_band {
        set band_low [expr {[[sram_box u_al_0] yMax] + $halo}]
        set band_high [expr {[[sram_box u_al_1] yMin] - $halo}]
        set x_low [[sram_box u_al_1] xMin]
        set x_high [$core xMax]
      }
      east_pins {
        set band_low [expr {[[sram_box u_al_0] yMax] + $halo}]
        set band_high [expr {[[sram_box u_al_1] yMin] - $halo}]
        set x_high [$core xMax]
        set x_low [expr {$x_high - round($guide_east_width * $dbu)}]
      }
      default { error "GUIDES unknown box kind $kind" }
    }

    # Registers in the order of the patterns, then by name, so that each unit takes one part.
    set insts {}
    foreach pattern $patterns {
      set matched {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $inst_name] && $inst ni $insts} { lappend matched [list $inst_name $inst] }
      }
      if {[llength $matched] == 0} { error "GUIDES $name: $pattern matches no instance" }
      foreach item [lsort -dictionary -index 0 $matched] { lappend insts [lindex $item 1] }
    }

    # Columns of rows, from the east edge for east and east_pins, otherwise from the west.
    set row_count [expr {($band_high - $band_low) / $row_dbu - 1}]
    set column_count [expr {int(ceil(double([llength $insts]) / $row_count))}]
    set pitch [expr {($x_high - $x_low) / $column_count}]
    set first_row [expr {$band_low + ($row_dbu - ($band_low - [$core yMin]) % $row_dbu) % $row_dbu}]
    set index 0
    foreach inst $insts {
      set column [expr {$index / $row_count}]
      set row [expr {$index % $row_count}]
      if {$kind in {east east_pins}} {
        set x [expr {$x_high - ($column + 1) * $pitch}]
      } else {
        set x [expr {$x_low + $column * $pitch}]
      }
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
      $inst setLocation $x [expr {$first_row + $row * $row_dbu}]
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr index
    }
    puts [format "GUIDES %-8s %5d registers in (%.0f %.0f) (%.0f %.0f) um, %d columns" $name [llength $insts] \
      [expr {double($x_low)/$dbu}] [expr {double($band_low)/$dbu}] \
      [expr {double($x_high)/$dbu}] [expr {double($band_high)/$dbu}] $column_count]
  }
  return $held
}
