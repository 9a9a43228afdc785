source [file join [file dirname [info script]] load.tcl]

read_verilog $flow_dir/1_synth.v
link_design efw
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABC BUFFERS
remove_buffers

# SIZE FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# Die height from (ratio * h - 2 mx) * (h - 2 my) = core area, with the core height a whole number of rows.
set mx $core_margin_x
set my $core_margin_y
set a $aspect_ratio
set b [expr {2*$mx + 2*$a*$my}]
set height [expr {($b + sqrt($b*$b - 4*$a*(4*$mx*$my - $core_target))) / (2*$a)}]
set core_height [expr {ceil(($height - 2*$my) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2*$my}]
set die_width [expr {$a * $die_height}]
set core_width [expr {$die_width - 2*$mx}]

puts [format "FLOORPLAN cell area %.0f um2, SRAM area %.0f um2 (%d macros)" $cell_area $macro_area [llength $macros]]
puts [format "FLOORPLAN core target %.0f um2 at %.0f%%, die %.2f x %.2f um, core %.2f x %.2f um" \
  $core_target [expr {100*$target_utilization}] $die_width $die_height $core_width $core_height]

# The outline was fixed at RTL freeze, so the die takes that size whatever the netlist gives.
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2*$mx}]
  set core_height [expr {$die_height - 2*$my}]
  puts [format "FLOORPLAN frozen die %.2f x %.2f um, utilization %.1f%%" $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$die_width - $mx}] [expr {$die_height - $my}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Columns sit against the west and east core edges with equal channels between them.
# The top and bottom rows sit against the core edges, and the two middle rows stand back
# to back, leaving band A above them and band B below. The rows are sized by the default
# SRAM group's macro, and a taller macro in the top row hangs down from the north core edge.
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set master [[ord::get_db] findMaster [lindex [dict keys $sram_groups] 0]]
set macro_w [$master getWidth]
set macro_h [$master getHeight]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

set column_x(1) $x0
set column_x(3) [snap [expr {$x1 - $macro_w}] $x0 $site_dbu]
set column_x(2) [snap [expr {($column_x(1) + $column_x(3)) / 2}] $x0 $site_dbu]
set channel_1 [expr {$column_x(2) - $column_x(1) - $macro_w}]
set channel_2 [expr {$column_x(3) - $column_x(2) - $macro_w}]

set gap [expr {round($back_to_back_gap * $dbu)}]
set free [expr {($y1 - $y0) - 4*$macro_h - $gap}]
set band_a [expr {round($free * $band_a_share)}]
set row_y(1) [snap [expr {$y1 - $macro_h}] $y0 $row_dbu]
set row_y(2) [snap [expr {$row_y(1) - $band_a - $macro_h}] $y0 $row_dbu]
set row_y(3) [snap [expr {$row_y(2) - $gap - $macro_h}] $y0 $row_dbu]
set row_y(4) $y0
set band_a [expr {$row_y(1) - $row_y(2) - $macro_h}]
set band_b [expr {$row_y(3) - $row_y(4) - $macro_h}]

puts [format "FLOORPLAN channels %.2f and %.2f um, band A %.2f um, band B %.2f um" \
  [expr {double($channel_1)/$dbu}] [expr {double($channel_2)/$dbu}] \
  [expr {double($band_a)/$dbu}] [expr {double($band_b)/$dbu}]]
if {min($channel_1, $channel_2) < $channel_min * $dbu} {
  puts stderr "FLOORPLAN channel below $channel_min um"
  exit 1
}
if {min($band_a, $band_b) < 2 * $macro_halo * $dbu} {
  puts stderr "FLOORPLAN band narrower than two halos"
  exit 1
}

set halo [expr {round($macro_halo * $dbu)}]
set placed {}
foreach inst $macros {
  set name [$inst getName]
  set wrapper [macro_slot $name]
  if {$wrapper eq "" || ![dict exists $macro_slots $wrapper]} {
    puts stderr "FLOORPLAN no slot for macro $name"
    exit 1
  }
  if {$wrapper in $placed} {
    puts stderr "FLOORPLAN two macros for slot $wrapper"
    exit 1
  }
  lassign [dict get $macro_slots $wrapper] row column orient
  set y $row_y($row)
  if {$row == 1} {
    set y [snap [expr {$y1 - [[$inst getMaster] getHeight]}] $y0 $row_dbu]
  }
  $inst setOrient $orient
  $inst setLocation $column_x($column) $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $column_x($column) || [$box yMin] != $y} {
    puts stderr "FLOORPLAN $name landed at [$box xMin] [$box yMin]"
    exit 1
  }
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend placed $wrapper
  set occupied($row,$column) 1
  set slot_box($row,$column) $box
  puts [format "FLOORPLAN %-28s row %d column %d %s at (%.2f, %.2f)" $name $row $column $orient \
    [expr {double([$box xMin])/$dbu}] [expr {double([$box yMin])/$dbu}]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages at the mouths of the channels between columns, where a channel between two
# SRAMs of one row opens into its band.
set mouth(1) $row_y(1)
set mouth(2) [expr {$row_y(2) + $macro_h}]
set mouth(3) $row_y(3)
set mouth(4) [expr {$row_y(4) + $macro_h}]
foreach row {1 2 3 4} {
  foreach {left right} {1 2 2 3} {
    if {![info exists occupied($row,$left)] || ![info exists occupied($row,$right)]} continue
    set blockage [odb::dbBlockage_create $block [expr {$column_x($left) + $macro_w}] \
      [expr {$mouth($row) - $halo}] $column_x($right) [expr {$mouth($row) + $halo}]]
    $blockage setSoft
  }
}

# EAST BAND
# Where the east column holds the two tall SRAMs, the band between them takes the alignment
# logic, the recombiner and the weight output.
if {$east_band} {
  set east_low [$slot_box(4,3) yMax]
  set east_high [$slot_box(1,3) yMin]
  puts [format "FLOORPLAN east band %.2f um from %.2f to %.2f um, %.2f um inside the halos" \
    [expr {double($east_high - $east_low) / $dbu}] [expr {double($east_low) / $dbu}] \
    [expr {double($east_high) / $dbu}] [expr {double($east_high - $east_low - 2 * $halo) / $dbu}]]
  if {$east_high - $east_low < 2 * $halo} {
    puts stderr "FLOORPLAN east band narrower than two halos"
    exit 1
  }
}

# PINS
# Pixel input on the west edge at band A, weight output on the east edge at band B, and
# everything else on the north edge over the north-east corner, clocks side by side. With an
# east band the weight output leaves from that band, and the north pins sit over the channel
# between the middle and east columns.
set um [expr {1.0 / $dbu}]
set band_a_low  [expr {($row_y(2) + $macro_h + $halo) * $um}]
set band_a_high [expr {($row_y(1) - $halo) * $um}]
set band_b_low  [expr {($row_y(4) + $macro_h + $halo) * $um}]
set band_b_high [expr {($row_y(3) - $halo) * $um}]
set east_pin_low  $band_b_low
set east_pin_high $band_b_high
set north_low   [expr {$column_x(3) * $um}]
set north_high  [expr {$x1 * $um}]
if {$east_band} {
  set east_pin_low  [expr {($east_low + $halo) * $um}]
  set east_pin_high [expr {($east_high - $halo) * $um}]
  set north_low     [expr {($column_x(2) + $macro_w + $halo) * $um}]
  set north_high    [expr {($column_x(3) - $halo) * $um}]
}

set west_pins  [get_ports s_axis_*]
set east_pins  [get_ports m_axis_*]
set north_pins {}
foreach port [get_ports *] {
  if {![string match s_axis_* [get_name $port]] && ![string match m_axis_* [get_name $port]]} {
    lappend north_pins $port
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$band_a_low-$band_a_high
set_io_pin_constraint -pin_names $east_pins -region right:$east_pin_low-$east_pin_high
set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high
set_io_pin_constraint -group -order -pin_names [get_ports {clk s_axil_aclk}]
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layers_ver -min_distance 2

# SCAN FLOPS
# Flops are swapped before the power grid is built, since scan_replace fails after it.
set_dft_config -max_length $scan_max_length -clock_mixing no_mix
scan_replace

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

check_macros
check_constraints
stage_summary floorplan
write_db $flow_dir/2_floorplan.odb
