source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow grid_shorts.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $::env(ODB)

set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : {Metal5 TopMetal1}}]
if {[grid_shorts [ord::get_db_block] $layers] > 0} {
  puts "GRID SHORTS FAIL"
  exit 1
}
puts "GRID SHORTS PASS"
