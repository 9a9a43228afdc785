# Every clock gate's test input goes to the scan enable, so that shift clocks every register.
set gates [tee -q -s result.string select -list t:$clock_gate_cell]
set gates [split [string trim $gates] "\n"]
if {[llength $gates] == 0} {
  error "no $clock_gate_cell in the netlist"
}
foreach gate $gates {
  set name [lindex [split $gate /] 1]
  connect -port $name $clock_gate_test $scan_enable_port
}
log "tied $clock_gate_test of [llength $gates] clock gates to $scan_enable_port"
