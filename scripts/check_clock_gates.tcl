source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design efw

set block [ord::get_db_block]
set gates 0
set wrong 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  set test_pin [$inst findITerm $clock_gate_test]
  set net [$test_pin getNet]
  set net_name [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
  if {$net_name ne $scan_enable_port} {
    puts "FAIL [$inst getName] $clock_gate_test on $net_name"
    incr wrong
  }
}

puts "clock gates: $gates, test pin off $scan_enable_port: $wrong"
if {$gates == 0 || $wrong > 0} {
  puts "CLOCK GATES FAIL"
  exit 1
}
puts "CLOCK GATES PASS"
