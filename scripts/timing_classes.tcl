# Worst setup slack of each path class of the three-level derivatives at the slow corner, with
# propagated clocks and the functional constraints.
# ODB=<database> [SPEF=<extracted parasitics>] FLOW_DIR=<flow folder> GRADE=efw3|efw2mp
#   GRADE_FILES=<kit update files> openroad -no_init -no_splash -exit scripts/timing_classes.tcl
# Without SPEF the wires are estimated from placement, as at the clock tree stage, or with
# GLOBAL_ROUTE=1 from a new global route of the database, as at the global route stage.
set flow_corners {slow}
source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(SDC_FILE) [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source $wire_rc_file
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_corner_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  source [file join [file dirname [info script]] .. flow route_setup.tcl]
  set_route_adjustments
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# SRAM pins by group
set srams {}
set sram_clk {}
set sram_in {}
dict for {macro group} $sram_groups {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
  if {[llength $cells] == 0} continue
  dict set srams $macro $cells
  dict set sram_clk $macro [lmap s $cells {get_pins [get_full_name $s]/A_CLK}]
  dict set sram_in $macro {}
  foreach s $cells { foreach p {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*} { dict lappend sram_in $macro {*}[get_pins -quiet [get_full_name $s]/$p] } }
}
if {[dict size $srams] == 0} {
  puts stderr "CLASSES FAIL: no SRAM of any group"
  exit 1
}
set position [get_pins -hier {g_level2.u_linebuf2.pos_col*/CLK g_level2.u_linebuf2.pos_row*/CLK}]
set empty_classes {}
proc cls {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  set worst nan; set neg 0; set wp ""
  foreach p $paths { set s [get_property $p slack]; if {$worst eq "nan" || $s < $worst} {set worst $s; set wp $p}; if {$s < 0} {incr neg} }
  if {$wp eq ""} {
    puts stderr "CLASS $name: no timed path"
    lappend ::empty_classes $name
    return
  }
  set ep [get_full_name [get_property $wp endpoint]]
  puts [format "CLASS %-40s worst %8.3f  under0 %4d  endpoints %5d  %s" $name $worst $neg [llength $paths] $ep]
}
cls "position to u_align" -from $position -to [get_pins -hier u_align.*/D]
cls "position to u_linebuf2" -from $position -to [get_pins -hier g_level2.u_linebuf2.*/D]
cls "position to u_recombine" -from $position -to [get_pins -hier u_recombine.*/D]
cls "position to rd_w0, rd_w1" -from $position -to [get_pins -hier {rd_w0*/D rd_w1*/D}]
cls "position, all" -from $position
cls "m_axis_tready to gate enables" -from [get_ports m_axis_tready] -to [get_pins -hier */GATE]
cls "m_axis_tready to FIFO entries" -from [get_ports m_axis_tready] -to [get_pins -hier u_recombine.entry*/D]
cls "m_axis_tready, all" -from [get_ports m_axis_tready]
cls "out_room to advance" -to [get_pins -hier advance*/D]
cls "level 2 decimator" -to [get_pins -hier g_level2.u_decimate2.*/D]
cls "level 2 weight" -to [get_pins -hier g_level2.u_weight2.*/D]
cls "level 2 normalizer" -to [get_pins -hier g_level2.u_normalize2.*/D]
cls "level 2 line buffer" -to [get_pins -hier g_level2.u_linebuf2.*/D]
cls "normalizer level 0" -to [get_pins -hier u_normalize0.*/D]
cls "normalizer level 1" -to [get_pins -hier u_normalize1.*/D]
cls "weight level 0" -to [get_pins -hier u_weight0.*/D]
cls "weight level 1" -to [get_pins -hier u_weight1.*/D]
cls "recombiner" -to [get_pins -hier u_recombine.*/D]
cls "input stage" -to [get_pins -hier u_input.*/D]
cls "s_axis_tvalid to interface gate" -from [get_ports s_axis_tvalid] -to [get_pins u_gate_if.u_cell/GATE]
dict for {macro cells} $srams {
  regexp {_([0-9]+x[0-9]+)_} $macro -> size
  cls "SRAM reads $size" -from [dict get $sram_clk $macro]
  cls "SRAM inputs $size" -to [dict get $sram_in $macro]
  cls "SRAM enables $size" -to [get_pins [concat {*}[lmap s $cells {list [get_full_name $s]/A_MEN [get_full_name $s]/A_WEN [get_full_name $s]/A_REN}]]]
}
cls "axil_clk to core_clk" -from [get_clocks axil_clk] -to [get_clocks core_clk]
cls "core_clk to axil_clk" -from [get_clocks core_clk] -to [get_clocks axil_clk]
cls "all core_clk" -to [get_clocks core_clk]
cls "all axil_clk" -to [get_clocks axil_clk]
if {[llength $empty_classes] > 0} {
  puts stderr "CLASSES FAIL: [llength $empty_classes] classes without a timed path"
  exit 1
}
