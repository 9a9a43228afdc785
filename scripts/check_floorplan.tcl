set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. flow settings.tcl]}]
source $settings
set limits [file join [file dirname [info script]] .. signoff efw.limits.toml]

# TARGETS
set target_utilization_pct 53.0
set utilization_tolerance  2.0    ;# scan flops are swapped in after the core is sized
set target_ratio           1.5
set target_halo            40.0
set target_channel         80.0

set failures 0
proc verdict {item ok text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# SETTINGS
regexp {top_layer\s*=\s*"([^"]+)"} [exec cat $limits] -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} [exec cat $limits] -> top_supply_layer
verdict settings:utilization [expr {abs($target_utilization * 100 - $target_utilization_pct) < 0.01}] \
  "flow sizes the core at [expr {$target_utilization * 100}]%"
verdict settings:ratio [expr {$aspect_ratio == $target_ratio}] "flow outline ratio $aspect_ratio"
verdict settings:halo [expr {$macro_halo >= $target_halo}] "flow halo $macro_halo um"
verdict settings:channel [expr {$channel_min >= $target_channel}] "flow channel at least $channel_min um"
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
verdict settings:layers [expr {$signal_top eq $top_layer && $clock_top eq $top_layer}] \
  "signals on $signal_layers, clocks on $clock_layers, limit $top_layer"

# FLOORPLAN UTILIZATION
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100 * $area / ([$core dx] * double([$core dy]))}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_util [utilization [[$floorplan_db getChip] getBlock]]
verdict utilization [expr {abs($floorplan_util - $target_utilization_pct) <= $utilization_tolerance}] \
  [format "%.1f%% at the floorplan, target %.0f%% +- %.0f" $floorplan_util $target_utilization_pct $utilization_tolerance]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "NOTE utilization %.1f%% in %s" [utilization $block] $::env(ODB)]

# OUTLINE
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - $target_ratio) < 0.001}] \
  [format "die %.2f x %.2f um, ratio %.4f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio]

# KEEP-OUTS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
verdict macros [expr {[llength $macros] >= 9}] "[llength $macros] SRAMs"
set halo [expr {round($target_halo * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      if {$intruders < 5} { puts "  [$cell getName] within $target_halo um of [$macro getName]" }
      incr intruders
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within $target_halo um of an SRAM"

# MACRO ORIENTATION
# The signal pins' edge must face a band: no other SRAM and no core edge within two halos.
set core [$block getCoreArea]
set wrong 0
foreach macro $macros {
  set box [$macro getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set pin_y [expr {$sum / $count}]
  set facing_south [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2.0}]
  if {$facing_south} {
    set front_y0 [expr {[$box yMin] - 2 * $halo}]
    set front_y1 [$box yMin]
  } else {
    set front_y0 [$box yMax]
    set front_y1 [expr {[$box yMax] + 2 * $halo}]
  }
  set blocked [expr {$front_y0 < [$core yMin] || $front_y1 > [$core yMax]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set o [$other getBBox]
    if {[$o xMin] < [$box xMax] && [$o xMax] > [$box xMin] && [$o yMin] < $front_y1 && [$o yMax] > $front_y0} {
      set blocked 1
    }
  }
  set side [expr {$facing_south ? "south" : "north"}]
  puts "  [$macro getName] [$macro getOrient], pins face $side"
  if {$blocked} {
    puts "  [$macro getName] pin edge faces no band"
    incr wrong
  }
}
verdict orientation [expr {$wrong == 0}] "$wrong SRAMs whose pin edge faces no band"

# SRAM SUPPLY PINS
# Every Metal4 supply pin of every SRAM must carry a via up to a Metal5 strap of its own net,
# whichever SRAM group it belongs to.
set supply_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "Metal4" || [[$via getTopLayer] getName] ne "Metal5"} continue
      dict lappend supply_vias $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set supply_pins 0
set bare_pins 0
foreach macro $macros {
  set box [$macro getBBox]
  set flip_x [expr {[$macro getOrient] in {MY R180}}]
  set flip_y [expr {[$macro getOrient] in {MX R180}}]
  set bare 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net_name [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} continue
        if {$flip_x} {
          set x0 [expr {[$box xMax] - [$shape xMax]}]
          set x1 [expr {[$box xMax] - [$shape xMin]}]
        } else {
          set x0 [expr {[$box xMin] + [$shape xMin]}]
          set x1 [expr {[$box xMin] + [$shape xMax]}]
        }
        if {$flip_y} {
          set y0 [expr {[$box yMax] - [$shape yMax]}]
          set y1 [expr {[$box yMax] - [$shape yMin]}]
        } else {
          set y0 [expr {[$box yMin] + [$shape yMin]}]
          set y1 [expr {[$box yMin] + [$shape yMax]}]
        }
        incr supply_pins
        set found 0
        if {[dict exists $supply_vias $net_name]} {
          foreach via [dict get $supply_vias $net_name] {
            lassign $via a b c d
            if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
              set found 1
              break
            }
          }
        }
        if {!$found} { incr bare }
      }
    }
  }
  if {$bare > 0} { puts "  [$macro getName] ([[$macro getMaster] getName]) has $bare Metal4 supply pins without a Metal5 via" }
  incr bare_pins $bare
}
verdict sram_supply [expr {$supply_pins > 0 && $bare_pins == 0}] \
  "$supply_pins Metal4 supply pins on [llength $macros] SRAMs, $bare_pins without a via to Metal5"

# PIN SIDES AND LAYERS
set misplaced 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  if {[string match s_axis_* $name]} {
    set side west
    set layers [list $pin_layer_hor]
  } elseif {[string match m_axis_* $name]} {
    set side east
    set layers [list $pin_layer_hor]
  } else {
    set side north
    set layers $pin_layers_ver
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on $side] || $layer ni $layers} {
        if {$misplaced < 5} { puts "  $name on $layer, expected $side on $layers" }
        incr misplaced
      }
    }
  }
}
verdict pins [expr {$misplaced == 0 && $ports > 0}] "$ports ports, $misplaced off their side or layer"

# SUPPLY AND ROUTING LAYERS
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layer_order [$layer getName] }
}
set top_signal_index [lsearch $layer_order $top_layer]
set top_supply_index [lsearch $layer_order $top_supply_layer]
set high 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $top_supply_index : $top_signal_index}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $limit} {
        incr high
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch $layer_order [[$box getTechLayer] getName]] > $limit} { incr high }
      }
    }
  }
}
verdict layers [expr {$high == 0}] "$high shapes above $top_layer (signals) or $top_supply_layer (supplies)"

# SCAN CHAINS
# A chain runs from scan_in[i] through SCD and Q of each flop to scan_out[i], through hold
# buffers where repair put them. Its domain is the clock port that each flop's CLK traces back to.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The scan flop that a net reaches on SCD, through buffers only; a list of all such flops, and
# the scan_out ports met on the way.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops {}
set stitched 0
set spare_flops 0
foreach cell $cells {
  set scd [$cell findITerm SCD]
  if {$scd eq "NULL"} continue
  if {[spare_clock [$cell getName]]} {
    incr spare_flops
    continue
  }
  lappend scan_flops $cell
  if {[$scd getNet] ne "NULL"} { incr stitched }
}
set port_clock [dict create clk core_clk s_axil_aclk axil_clk]
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
set problems {}
set on_chain 0
set longest 0
set found 0
set counts {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "no port scan_in\[$index\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set end ""
  while {$length <= [llength $scan_flops]} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] + [llength $ports] != 1} {
      set end "[llength $flops] flops and [llength $ports] ports after flop $length"
      break
    }
    if {[llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    }
    set flop [lindex $flops 0]
    incr length
    set port [clock_port $flop]
    dict set domains [expr {[dict exists $port_clock $port] ? [dict get $port_clock $port] : "unclocked"}] 1
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set end "open Q at [$flop getName]"
      break
    }
  }
  if {$length == 0} continue
  incr found
  incr on_chain $length
  set longest [expr {max($longest, $length)}]
  set domain [lindex [dict keys $domains] 0]
  dict incr counts $domain
  puts [format "  chain %2d  %-9s %4d flops  ends at %s" $index [join [dict keys $domains] +] $length $end]
  if {$end ne "scan_out\[$index\]"} { lappend problems "chain $index ends at $end" }
  if {[dict size $domains] != 1 || $domain eq "unclocked"} { lappend problems "chain $index mixes [join [dict keys $domains] { and }]" }
  if {$length > $scan_max_length} { lappend problems "chain $index has $length flops" }
}
foreach {clock count} $scan_chains {
  set have [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
  if {$have != $count} { lappend problems "$have $clock chains, $count planned" }
}
if {$on_chain != [llength $scan_flops]} {
  lappend problems "$on_chain of [llength $scan_flops] scan flops on a chain"
}
foreach problem [lrange $problems 0 9] { puts "  $problem" }
verdict chains [expr {[llength $problems] == 0}] \
  "$found chains of $chain_count, $on_chain of [llength $scan_flops] scan flops ($stitched stitched), longest $longest (limit $scan_max_length), $spare_flops unused spare flops off the chains"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
