source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/3_place.odb
set ::env(SDC_FILE) $::env(REPORT_SDC)
read_constraints
source $wire_rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
foreach clock {core_clk axil_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/timing_$clock.rpt
}
report_checks -path_delay max -format end -group_path_count 200 > $flow_dir/timing_endpoints.rpt
report_tns > $flow_dir/timing_summary.rpt
report_wns >> $flow_dir/timing_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/electrical.rpt

# GLOBAL ROUTE
source [file join [file dirname [info script]] route_setup.tcl]
set_route_adjustments
tee -variable route_log [list global_route -allow_congestion \
  -congestion_report_file $flow_dir/congestion_markers.rpt -verbose]
set table [regexp -inline {Final congestion report.*?\nTotal[^\n]*\n} $route_log]
set file [open $flow_dir/congestion.rpt w]
puts $file [lindex $table 0]
close $file
if {![regexp -line {^Total\s.*\s(\d+)\s*$} [lindex $table 0] -> overflow]} {
  puts stderr "REPORT no overflow figure in the global route log"
  exit 1
}
puts "REPORT global route overflow $overflow"

# PICTURE
# The outlines go to klayout as boxes: die, cells, SRAMs, blockages and pins.
set block [ord::get_db_block]
set boxes [open $flow_dir/3_place.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "cell"}]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes

set picture [open $flow_dir/picture.py w]
puts $picture [subst -nocommands {
import klayout.db as db
import klayout.lay as lay
styles = {"die": (0x000000, 1), "cell": (0x909090, 0), "sram": (0x3060c0, 0),
          "blockage": (0xe08000, 5), "pin": (0xd00000, 0)}
view = lay.LayoutView()
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 0.001
top = layout.create_cell("efw")
layers = {}
for number, (kind, (color, pattern)) in enumerate(styles.items()):
    layers[kind] = layout.layer(number + 1, 0)
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % (number + 1)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
for line in open("$flow_dir/3_place.boxes"):
    kind, x0, y0, x1, y1 = line.split()
    box = db.Box(int(x0), int(y0), int(x1), int(y1))
    if kind == "pin":
        box = box.enlarged(4000, 4000)
    top.shapes(layers[kind]).insert(box)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.select_cell(top.cell_index(), 0)
view.max_hier()
view.zoom_fit()
view.save_image("$flow_dir/3_place.png", 900, 600)
}]
close $picture
exec $::env(PYTHON_EXE) $flow_dir/picture.py

# SUMMARY
# Placement parasitics again, so the summary matches the timing reports above.
estimate_parasitics -placement
stage_summary place $overflow
write_summary
