source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_liberty $cell_lib_slow
  foreach lib $sram_libs_slow { read_liberty $lib }
  read_verilog $::env(NETLIST)
  link_design efw
}
set min_pct [expr {[info exists ::env(MIN_PCT)] ? $::env(MIN_PCT) : 92.0}]

# Walk from a clock pin back through buffers and inverters to the first other driver.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return open }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return port:[$net getName] }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $name]} { return $name }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return loop
}

set flops 0
set gated 0
set spares 0
set sources [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[$master getName] eq $clock_gate_cell} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  if {[spare_clock [$inst getName]]} {
    incr spares
    continue
  }
  incr flops
  set source [clock_source $clock_pin]
  dict incr sources $source
  if {$source eq $clock_gate_cell} { incr gated }
}

dict for {source count} $sources { puts "clock source $source: $count flops" }
puts "unused spare flops, clock tied low: $spares"
set share [expr {$flops == 0 ? 0.0 : 100.0 * $gated / $flops}]
puts [format "gated flops: %d of %d (%.1f%%), target at least %.0f%%" $gated $flops $share $min_pct]
if {$flops == 0 || $share < $min_pct} {
  puts "GATED FLOPS FAIL"
  exit 1
}
puts "GATED FLOPS PASS"
