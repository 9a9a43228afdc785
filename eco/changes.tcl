# Counts what an ECO changed between two databases: cells added, removed, resized and moved, and
# nets whose wires differ. Fill is left out on both sides.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHANGES_START)
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(CHANGES_ECO)

proc cells {db} {
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# A net's wire as its decoded opcodes and points, in order.
proc wires {db} {
  set wires [dict create]
  foreach net [[[$db getChip] getBlock] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set text ""
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        append text " $op"
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          append text ":[join [$decoder getPoint] ,]"
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
          append text ":[[$decoder getTechVia] getName]"
        } elseif {$op == $odb::dbWireDecoder_VIA} {
          append text ":[[$decoder getVia] getName]"
        } elseif {$op <= 3} {
          append text ":[[$decoder getLayer] getName]"
        }
      }
    }
    dict set wires [$net getName] $text
  }
  return $wires
}

# CELLS
set before [cells $start_db]
set after [cells $eco_db]
set added 0
set removed 0
set resized 0
set moved 0
foreach {name place} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $place 0]} { incr resized }
  if {[lrange $old 1 end] ne [lrange $place 1 end]} { incr moved }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} { incr removed }
}

# NETS
# A wire can come back from the router with the same shapes in another order, and counts as changed.
set old_wires [wires $start_db]
set new_wires [wires $eco_db]
set rerouted 0
set new_nets 0
foreach {name text} $new_wires {
  if {![dict exists $old_wires $name]} {
    incr new_nets
  } elseif {[dict get $old_wires $name] ne $text} {
    incr rerouted
  }
}
puts [format "CHANGES cells added %d removed %d resized %d moved %d, nets new %d rerouted %d of %d" \
  $added $removed $resized $moved $new_nets $rerouted [dict size $old_wires]]
