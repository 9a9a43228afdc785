source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow port_buffers.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $::env(ODB)

if {[port_buffer_report [ord::get_db_block]] > 0} {
  puts "PORT BUFFERS FAIL"
  exit 1
}
puts "PORT BUFFERS PASS"
