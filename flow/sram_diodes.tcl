# SRAM INPUT DIODES
# check_antennas passes the SRAM input nets, but the kit's stricter reading counts a driver
# only from the layer at which it joins, so a long Metal2 run from an SRAM pin to a via up
# towards its driver leaves the gates behind the pin unprotected. Each input pin on a net of
# logic therefore gets a diode in the first rows past the halo on its pin edge, in line with
# the pin, where the Metal2 run from the pin reaches it. Pins on tie-cell nets are left out,
# since those nets stay within the tie sharing radius.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width [$diode_master getWidth]
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set max_shift [expr {round($sram_diode_shift * $dbu)}]
set bucket [expr {round(50.0 * $dbu)}]

# OCCUPIED SPANS
# Spans of the placed cells by row and by 50 um bucket along the row, all cells in taken and
# those that legalization cannot move in fixed.
array unset taken
array unset fixed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bucket}]} {$b <= [$box xMax] / $bucket} {incr b} {
    lappend taken([$box yMin],$b) [list [$box xMin] [$box xMax]]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      lappend fixed([$box yMin],$b) [list [$box xMin] [$box xMax]]
    }
  }
}

# The site nearest target with width clear of the spans in the named array, within max_shift
# along the row, or an empty string.
proc free_row_site {row target width max_shift array_name} {
  upvar #0 $array_name taken
  global bucket
  set box [$row getBBox]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set spans {}
  for {set b [expr {($target - $max_shift) / $bucket - 1}]} {$b <= ($target + $max_shift + $width) / $bucket + 1} {incr b} {
    if {[info exists taken($y,$b)]} { lappend spans {*}$taken($y,$b) }
  }
  set nearest [expr {[$box xMin] + round(double($target - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step * $site <= $max_shift} {incr step} {
    foreach x [list [expr {$nearest - $step * $site}] [expr {$nearest + $step * $site}]] {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} { return $x }
    }
  }
  return ""
}

set placed 0
set pushed 0
set tied 0
set unplaced 0
set index 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]

  # INPUT PINS ON LOGIC
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts stderr "SRAM DIODES [$macro getName]/[[$iterm getMTerm] getName] is unconnected"
      exit 1
    }
    set drivers [llength [$net getBTerms]]
    set logic $drivers
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      incr drivers
      if {[[[$other getInst] getMaster] getName] ni $tie_masters} { incr logic }
    }
    if {$drivers == 0} {
      puts stderr "SRAM DIODES [$net getName] at [$macro getName]/[[$iterm getMTerm] getName] has no driver"
      exit 1
    }
    if {$logic == 0} {
      incr tied
      continue
    }
    set pin [$iterm getBBox]
    lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $iterm]
  }
  if {[llength $pins] == 0} continue

  # ROWS PAST THE HALO ON THE PIN EDGE
  set south [expr {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] - $max_shift || [$row_box xMin] >= [$box xMax] + $max_shift} continue
    if {$south && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$south && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  if {[llength $rows] == 0} {
    puts stderr "SRAM DIODES no row on the pin edge of [$macro getName]"
    exit 1
  }
  set rows [lsort -integer -index 0 $rows]
  set row_limit [expr {[lindex $rows 0 0] + round($sram_diode_depth * $dbu)}]

  # PLACEMENT IN PIN ORDER
  set deepest 0
  foreach item [lsort -integer -index 0 $pins] {
    lassign $item pin_x pin_y iterm
    set target [expr {$pin_x - $diode_width / 2}]
    # A free site first. Failing that, a site clear of fixed cells, from which legalization
    # moves the cells in the way.
    set site_x ""
    foreach spans {taken fixed} {
      foreach candidate $rows {
        lassign $candidate distance row
        if {$distance > $row_limit} break
        set row_box [$row getBBox]
        if {$target + $diode_width < [$row_box xMin] - $max_shift || $target > [$row_box xMax] + $max_shift} continue
        set site_x [free_row_site $row $target $diode_width $max_shift $spans]
        if {$site_x ne ""} break
      }
      if {$site_x ne ""} break
    }
    if {$site_x eq ""} {
      puts "SRAM DIODES no free site for [$macro getName]/[[$iterm getMTerm] getName]"
      incr unplaced
      continue
    }
    if {$spans eq "fixed"} { incr pushed }
    set diode [odb::dbInst_create $block $diode_master sram_antenna_$index]
    incr index
    $diode setOrient [$row getOrient]
    $diode setLocation $site_x [$row_box yMin]
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect [$iterm getNet]
    set row_y [$row_box yMin]
    foreach b [lsort -unique [list [expr {$site_x / $bucket}] [expr {($site_x + $diode_width) / $bucket}]]] {
      lappend taken($row_y,$b) [list $site_x [expr {$site_x + $diode_width}]]
      lappend fixed($row_y,$b) [list $site_x [expr {$site_x + $diode_width}]]
    }
    set deepest [expr {max($deepest, $distance)}]
    incr placed
  }
  puts [format "SRAM DIODES %-34s %3d input pins on logic, %s edge, farthest row %.2f um from the pins" \
    [$macro getName] [llength $pins] [expr {$south ? "south" : "north"}] [expr {double($deepest) / $dbu}]]
}

puts "SRAM DIODES $placed diodes placed ($pushed over movable cells), $tied pins on tie cells left out"
if {$unplaced > 0 || $placed == 0} {
  puts stderr "SRAM DIODES $unplaced pins without a diode"
  exit 1
}
global_connect
detailed_placement
check_placement -verbose
