# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 over the logic is a grid of its own. In the core grid, pdngen takes the parallel
# Metal1 rails and Metal5 straps for unconnected channels and stops with PDN-0179.
# The straps run halfway between two rails. pdngen does not see this grid when it stacks
# vias from the rails to TopMetal1, so a strap over a rail of the other net is shorted by
# every stack on that rail.
define_pdn_grid -name logic_straps -voltage_domains CORE
add_pdn_stripe -grid logic_straps -layer Metal5 -width $m5_strap_width -pitch $tm1_strap_pitch \
  -offset [expr {$tm1_strap_pitch / 2 + $row_height / 2}]
add_pdn_connect -grid logic_straps -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross each SRAM's upright Metal4 supply pins. Their pitch is below the
# 38.8 um height of the short VDD! pins, so every pin gets a strap in either orientation.
# Each SRAM group has a macro grid of its own.
foreach macro [dict keys $sram_groups] {
  define_pdn_grid -name sram_$macro -macro -cells $macro -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid sram_$macro -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 2.0
  add_pdn_connect -grid sram_$macro -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$macro -layers {Metal5 TopMetal1}
}

pdngen

# SHORTS BETWEEN THE GRIDS
source [file join [file dirname [info script]] grid_shorts.tcl]
if {[grid_shorts [ord::get_db_block]] > 0} {
  puts stderr "GRID VDD and VSS shapes touch"
  exit 1
}

check_supplies 0
