# PLATFORM
set pdk_dir        $::env(PDK_ROOT)/ihp-sg13g2
set tech_lef       $pdk_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef       $pdk_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_dir       $pdk_dir/libs.ref/sg13g2_sram
# Sign-off times the standard cells with the Liberty files of the kit's flow platform, whose delay
# tables differ from those in libs.ref by up to 90 ps of hold on this block, so the flow reads the
# same files. The SRAM views come from libs.ref, where the output capacitance limit is in pF.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib_slow  $platform_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_typ   $platform_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib_fast  $platform_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_gds       $pdk_dir/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set klayout_tech   $pdk_dir/libs.tech/klayout/tech/sg13g2.lyt
set klayout_map    $pdk_dir/libs.tech/klayout/tech/sg13g2.map
if {[info exists ::env(FLOW_HOME)]} {
  set rcx_rules    $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
}
set wire_rc_file   [file join [file dirname [file normalize [info script]]] wire_rc.tcl]
set site           CoreSite
set thread_count   4
set route_thread_count 8

# Cells that the flow never places. The last five are banned by the announced kit update.
set dont_use_cells {
  sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1
  sg13g2_buf_1 sg13g2_inv_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# SYNTHESIS
set clock_period_ps  9708
set clock_gate_cell  sg13g2_slgcp_1
set clock_gate_pins  GATE:CLK:GCLK
set clock_gate_test  SCE
set scan_enable_port scan_en
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}
set abc_driver       sg13g2_buf_4
set abc_load_ff      6.0
# Delay-oriented mapping. The stock speed script gave slower logic on this kit.
set abc_script       {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# FLOORPLAN
set target_utilization 0.53
set frozen_die         {2914.38 1942.92}    ;# um, the outline fixed at RTL freeze
set aspect_ratio       1.5                   ;# die width over height
set core_margin_x      10.08                 ;# die edge to core, 21 sites
set core_margin_y      11.34                 ;# die edge to core, 3 rows
set row_height         3.78
set site_width         0.48
set track_pitch_x      0.48
set track_pitch_y      0.42
set macro_halo         40.0
set channel_min        80.0
set back_to_back_gap   3.78                  ;# between the two middle macro rows
set band_a_share       0.5                   ;# part of the free height that goes to band A
set east_band          0                     ;# 1: the east column's two SRAMs face across an east band
set pin_layer_hor      Metal3
set pin_layers_ver     {Metal2 Metal4}
set signal_layers      Metal2-Metal5
set clock_layers       Metal2-Metal5

# Macro grid: row, column and orientation of each SRAM by its wrapper's name.
# Rows count from the north edge, columns from the west edge.
set macro_slots {
  u_lb0_0 {1 1 R0}   u_lb0_1 {1 2 R0}
  u_lb0_2 {2 1 MX}   u_lb0_3 {2 2 MX}
  u_lb1_0 {3 1 R0}   u_lb2   {3 2 R0}   u_al_1 {3 3 R0}
  u_lb1_1 {4 1 MX}   u_al_0  {4 2 MX}   u_al_2 {4 3 MX}
}

# The slot is the wrapper's name, with the index of a generate loop around it appended, past a
# generate block named for the macro (u_align.g_sram[1].u_al.g_2048x64.u_macro takes slot u_al_1),
# or "" for a name outside a wrapper.
proc macro_slot {name} {
  set path [split [string map {\\ {}} $name] .]
  if {[lindex $path end] ne "u_macro"} { return "" }
  set path [lrange $path 0 end-1]
  if {[regexp {^g_[0-9]+x[0-9]+$} [lindex $path end]]} {
    set path [lrange $path 0 end-1]
  }
  set wrapper [lindex $path end]
  if {[regexp {\[([0-9]+)\]$} [lindex $path end-1] -> index]} {
    append wrapper _$index
  }
  return $wrapper
}

# SCAN
set scan_max_length 800
set scan_chains     {core_clk 10 axil_clk 2}  ;# chains per domain, on scan_in and scan_out in this order
set scan_strip      40.0                    ;# um, height of the strips that the chains snake through
set scan_port_buffer sg13g2_buf_4

# POWER GRID
set rail_width        0.44
set m5_strap_width    2.0
set m5_strap_pitch    30.24                  ;# under the 38.8 um of the SRAM's short VDD! pins
set tm1_strap_width   2.2
set tm1_strap_pitch   75.6
set tm1_strap_offset  13.6

# PLACEMENT
set place_density     0.60
set place_pad_global  0
# Cells are flipped in name order (mirror_cells.tcl). optimize_mirroring takes its candidates in an
# order that follows object addresses, and flipped 18,446 cells of efw3 in a clean checkout and
# 18,445 in the working copy from the same placement. On efw and efw120 both give the same flips.
set mirror_by_name    1
set placement_guides  {}                    ;# name, register patterns, box kind (place_guides.tcl)
set guide_east_width  400.0                 ;# um of band B at the east edge that the east kind takes
set tie_share_radius  80.0                  ;# um from a shared tie cell to each of its loads
set tie_max_fanout    8                     ;# the kit's Liberty max_fanout
set port_buffer       sg13g2_buf_2
# Spare cells: one group in every bin of this size that logic fills to this share, and more in
# the units where a late change is likeliest (quarters or halves of each unit's cells).
set spare_bin         200.0                 ;# um
set spare_bin_fill    0.25
set spare_units {
  regs   {u_regs.}      4
  input  {u_input.}     2
  output {u_recombine.} 2
}
# An unused spare flop keeps its clock on a tie cell, and each check leaves it out by that.
proc spare_clock {name} {
  if {![regexp {^(spare_g[0-9]+_flop_[0-9]+)(/CLK)?$} $name -> inst_name]} { return 0 }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return 0 }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [lindex $::tie_low 0]}]
}
set capture_max_shift 6.0                   ;# um along the row from an A_DOUT pin to its flop
set capture_keep_size 0                     ;# capture flops keep their size through placement repair
# Repair target below the library's 2.5 ns default, so that no slow edge reaches the
# 0.6 ns limit of the SRAM control pins through a gate that repair cannot see.
set repair_max_slew   1.5

# CLOCK TREE
set root_gates {
  u_gate_if.u_cell u_gate_front.u_cell u_gate_front_mem.u_cell u_gate_coarse.u_cell
  u_gate_coarse_mem.u_cell u_gate_weight.u_cell u_gate_out.u_cell u_gate_out_mem.u_cell
}
set root_gate_levels     2
set enable_beside_gates  {}                 ;# root gates whose enable driver is placed beside them
set cts_root_gate_pitch  12.0               ;# um between the root gates in their row under the pin
set cts_trunk_buffer     sg13g2_buf_16      ;# root, node and repeater buffers
set cts_gate_buffer      sg13g2_buf_16      ;# one beside each root gate
set cts_nested_buffer    sg13g2_buf_8       ;# one beside each gate below the root
set cts_node_buffer      sg13g2_buf_8       ;# nodes inside a region
set cts_leaf_buffer      sg13g2_buf_4       ;# taken up a size where its slew is over cts_leaf_slew
set cts_sram_buffer      sg13g2_buf_8
set cts_cluster_size     8                  ;# the kit's fanout limit of 8 holds on clock nets
set cts_cluster_diameter 100                ;# um, half perimeter of a leaf's registers
set cts_buffer_distance  600                ;# um, longest stretch between repeaters
set cts_stub_length      450                ;# um that a node drives without a repeater
set cts_short_node       200                ;# um, half perimeter of a node net that the smaller buffer drives
set cts_region_span      1000               ;# um, half perimeter of a region whose tree spreads from its middle
set cts_shorten_rounds   60                 ;# tries at dropping a repeater from the latest path
set cts_faster_rounds    0                  ;# tries at a stronger tree buffer on the latest path
set cts_balance_margin   0.04               ;# ns that the latest registers may stay above the balance target
set cts_macro_clearance  5.0                ;# um between a tree buffer and an SRAM
set trim_resize          0                  ;# the route ECO's trim may slow a branch by a smaller drive
set cts_leaf_slew        0.12               ;# ns at the slow corner, for 150 ps at typical
set clock_delay_buffer   sg13g2_buf_2
set cts_delay_step       0.10               ;# ns of one delay buffer in a chain, slow corner
set cts_delay_first      0.07               ;# ns more for the first buffer of a chain
set cts_balance_rounds   6
set sram_slew_max        0.15               ;# ns at an SRAM clock pin, slow corner
set tree_insertion_max   2.6                ;# ns, register mean at the slow corner
set tree_spread_max      0.25               ;# ns, latest less earliest register of a domain, slow corner
set axil_skew_max        0.15               ;# ns between the axil_clk and core register means
set setup_margin         0.05
set hold_margin          0.05
set hold_buffer_percent  45                 ;# 40 stopped at 18,400 buffers with hold still open

# SRAM groups by macro. Each SRAM clock pin is taken off the tree at its group's lead ahead of the
# core register mean (slow corner), and the clock report holds it to the group's window. The
# route ECO's trim counts the pin trim_lead later than it arrives. The first group is the default,
# and a level with another macro adds a group of its own.
set sram_groups {
  RM_IHPSG13_1P_1024x64_c2_bm_bist {lead 0.62 lead_min 0.5 lead_max 0.8 trim_lead 0.66}
}

# GLOBAL ROUTE REPAIR
# Hold repair at global route reads the region tree's core registers 0.182 ns later than
# extraction does (run route-7), so a grade can leave hold to the route ECO's extracted parasitics.
set route_global_hold  1

# GLOBAL ROUTE
set antenna_diode      sg13g2_antennanp
set antenna_iterations 5
set antenna_margin     30                   ;# percent below the kit's ratio limit
set sram_diode_depth   8.0                  ;# um past the first row on an SRAM's pin edge
set sram_diode_shift   10.0                 ;# um along the row from the pin

# DETAILED ROUTE AND FILL
set route_max_iterations 40
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# LEVELS AND SPEED GRADES
# The 103 MHz values above are the defaults. The 120 MHz grade (GRADE=efw120) and the three-level
# (GRADE=efw3) and two-megapixel (GRADE=efw2mp) derivatives are built on the kit update from
# synthesis on: the update's wire values and extraction rules from make eco_rules, and its banned
# cells, which dont_use_cells already holds.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "efw"}]
if {$grade ni {efw efw120 efw3 efw2mp}} {
  error "GRADE $grade is not efw, efw120, efw3 or efw2mp"
}
if {$grade ne "efw"} {
  set kit_update_dir [file join [file dirname [file normalize [info script]]] .. build eco]
  if {[info exists ::env(ECO_DIR)]} {
    set kit_update_dir $::env(ECO_DIR)
  }
  set wire_rc_file   $kit_update_dir/wire_rc.tcl
  set rcx_rules      $kit_update_dir/rcx_raised.rules
  set banned_file    [open $kit_update_dir/banned_cells.txt]
  lappend dont_use_cells {*}[read $banned_file]
  close $banned_file
  set route_global_hold 0
}
switch $grade {
  efw120 {
    set clock_period_ps   8333
    set enable_beside_gates {u_gate_if.u_cell}
  }
  efw3 {
    set frozen_die        {3152.52 2101.68}  ;# um, from the first synthesis at three levels
    set capture_keep_size 1
    # The trim's chains fell apart into one for each leaf and added 476 buffers in the first
    # pass of run efw3-2, so a branch head takes a smaller drive first.
    set trim_resize       1
    # Small regions keep each nested gate near its region's root on the larger die, and the
    # buffers on the latest paths take a stronger drive, because the balance target follows the
    # latest register. With 500 um regions alone it came at 2.718 ns and the register mean after
    # routing at 2.651 ns, over tree_insertion_max (run tready-2).
    set cts_region_span   400
    set cts_faster_rounds 60
    # The output FIFO sits at the east pins and the level-2 units on their way from u_lb1_* to
    # u_lb2. Left free, the placer takes both into the open north-east over u_al_1.
    set placement_guides {
      fifo   {u_recombine.count* u_recombine.head_valid* u_recombine.fresh* u_recombine.entry*} east
      level2 {g_level2.u_decimate2.* g_level2.u_weight2.* g_level2.u_normalize2.*}               level2
    }
  }
  efw2mp {
    set frozen_die        {}                 ;# until the derivative's RTL freeze
    set capture_keep_size 1
    set trim_resize       1
    # Regions of 300 um keep the register mean under tree_insertion_max on this die. From the
    # first synthesis the mean came at 2.834, 2.641, 2.614 and 2.598 ns with regions of 700, 500,
    # 400 and 300 um, the last with 266 more delay buffers than at 500 um.
    set cts_region_span   300
    # Region roots stack their sg13g2_buf_16 repeaters in band A's first rows above u_lb0_3's
    # pins, so five input pins found no free site within 10 um along the row (first trial).
    set sram_diode_shift  24.0
    # The 2048x64 is almost two rows tall, so the east column holds one at the north edge and one
    # at the south edge, facing each other across the east band. The weight output leaves from
    # the east band and the north pins sit over the channel between the middle and east columns.
    set east_band         1
    set macro_slots {
      u_lb0_0 {1 1 R0}   u_lb0_1 {1 2 R0}   u_al_1 {1 3 R0}
      u_lb0_2 {2 1 MX}   u_lb0_3 {2 2 MX}
      u_lb1_0 {3 1 R0}   u_lb2   {3 2 R0}
      u_lb1_1 {4 1 MX}                      u_al_0 {4 3 MX}
    }
    # A 2048x64 read keeps about L - 0.66 ns at a lead L (an estimate), so this group runs ahead of
    # the others. The 1024x64 group stays at 0.62 ns, where the level-1 line buffers' enables close.
    dict set sram_groups RM_IHPSG13_1P_2048x64_c2_bm_bist {lead 1.15 lead_min 1.0 lead_max 1.3 trim_lead 1.19}
    # The output FIFO is held at the east pins inside the east band, and the level-2 units in band
    # B as for efw3. The alignment logic and the recombiner are left free, since their capture
    # flops and the east pins pull them into the east band. Held there as well, their registers
    # stayed in columns and global placement took 14% more wire.
    set placement_guides {
      fifo   {u_recombine.count* u_recombine.head_valid* u_recombine.fresh* u_recombine.entry*} east_pins
      level2 {g_level2.u_decimate2.* g_level2.u_weight2.* g_level2.u_normalize2.*}               level2
    }
    set guide_east_width  60.0
  }
}

# SRAM VIEWS
# LEF, Liberty at three corners and GDS of every group's macro, in group order.
set sram_lefs      {}
set sram_libs_slow {}
set sram_libs_typ  {}
set sram_libs_fast {}
set sram_gds_files {}
foreach macro [dict keys $sram_groups] {
  lappend sram_lefs      $sram_dir/lef/$macro.lef
  lappend sram_libs_slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  lappend sram_libs_typ  $sram_dir/lib/${macro}_typ_1p20V_25C.lib
  lappend sram_libs_fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  lappend sram_gds_files $sram_dir/gds/$macro.gds
}

# Group of an SRAM instance by its macro name
proc sram_group {macro} {
  if {![dict exists $::sram_groups $macro]} {
    error "SRAM macro $macro is in no SRAM group of level $::grade"
  }
  return [dict get $::sram_groups $macro]
}
