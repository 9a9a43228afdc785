source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(THREADS)

set window $::env(WINDOW)

proc stop {message} {
  puts "POWER $::window FAIL $message"
  exit 1
}

# A warning while reading constraints or activity means that part of the design was missed.
proc read_strict {what command} {
  tee -variable log -quiet $command
  puts -nonewline $log
  set problems [regexp -all -line -inline -nocase {^.*(warning|error).*$} $log]
  if {[llength $problems] > 0} {
    stop "$what: [llength $problems] warnings, first: [lindex $problems 0]"
  }
  return $log
}

# DESIGN AT ONE CORNER
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty [set cell_lib_$corner]
foreach lib [set sram_libs_$corner] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design efw

# CONSTRAINTS AND PARASITICS
read_strict SDC [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]
# The activity follows the bench's clock, so an SDC at another period would misstate the power.
if {[info exists ::env(BENCH_PERIOD_NS)]} {
  set period [get_property [get_clocks core_clk] period]
  if {abs($period - $::env(BENCH_PERIOD_NS)) > 1e-4} {
    stop "core_clk period $period ns in $::env(SDC), the bench ran at $::env(BENCH_PERIOD_NS) ns"
  }
}

read_spef $::env(SPEF)
tee -variable spef_log -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $spef_log \
        -> unannotated unannotated_list partial partial_list]} {
  stop "no parasitic annotation report"
}
# Unused inputs and the outputs of dummy clock loads drive nothing and have no net in the SPEF.
set missing {}
foreach name [split [string trim $unannotated_list] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $name
  }
}
puts "POWER $window parasitics: $unannotated drivers unannotated ([llength $missing] with loads), $partial partially"
if {[llength $missing] > 0} {
  stop "[llength $missing] loaded drivers have no parasitics, first: [lrange $missing 0 4]"
}
if {$partial > 0} {
  stop "$partial drivers are partially annotated, first: [lrange [string trim $partial_list] 0 4]"
}

# ACTIVITY
set coverage_min_pct 95
read_strict VCD [list read_vcd -scope efw_tb/dut $::env(VCD)]

# Pins of the root clock keep the clock's own activity, and OpenSTA gives none to the nets
# behind the SRAM outputs, since it does not follow a macro's clock-to-output arcs. Only pins
# with simulated activity are counted as covered.
set origins {}
set uncovered {}
foreach pin [get_pins -hierarchical *] {
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ne "vcd"} {
    set cell [get_cells -of_objects $pin]
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {[*]}]
    dict incr uncovered "$origin [get_property $cell ref_name]/$port"
  }
}
foreach port [get_ports *] {
  set origin [lindex [get_property $port activity] 2]
  dict incr origins $origin
  if {$origin ne "vcd"} {
    dict incr uncovered "$origin port [get_full_name $port]"
  }
}
set pin_count [tcl::mathop::+ {*}[dict values $origins]]
set covered [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
dict for {kind count} $uncovered {
  puts "POWER $window no simulated activity: $count $kind"
}
puts "POWER $window activity on $covered of $pin_count pins"
if {$covered < $coverage_min_pct / 100.0 * $pin_count} {
  stop "simulated activity on $covered of $pin_count pins, under $coverage_min_pct%"
}

# POWER
set report_file $::env(REPORT)
report_power -digits 6 > $report_file
set file [open $report_file]
set report [read $file]
close $file
puts -nonewline $report

foreach group {Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $report -> internal switching leakage total]
      || ![string is double -strict $total]} {
    stop "no $group row in $report_file"
  }
  set power($group) [expr {1000.0 * $total}]
  set power($group,internal) [expr {1000.0 * $internal}]
  set power($group,leakage) [expr {1000.0 * $leakage}]
}
set cells_mw [expr {$power(Total) - $power(Macro) - $power(Pad)}]

# SRAM READ DATA
# OpenSTA gives no activity to an SRAM's data outputs, nor to the buffers behind them, even
# from the dump, so their nets switch for nothing in the report above. Their switching power is
# estimated apart from the toggles of each output bit in the dump and the nets' capacitance.
set srams {}
foreach macro [dict keys $sram_groups] {
  lappend srams {*}[get_cells -quiet -filter "ref_name == $macro"]
}
set estimate_mw 0.0
set estimated_nets 0
if {[info exists ::env(TOGGLES)] && $::env(TOGGLES) ne ""} {
  set volts [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
  set file [open $::env(TOGGLES)]
  set toggles {}
  while {[gets $file line] >= 0} {
    dict set toggles [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  foreach macro $srams {
    set name [get_full_name $macro]
    if {![dict exists $toggles $name]} { stop "no toggles for $name in $::env(TOGGLES)" }
    set counts [lassign [dict get $toggles $name] window_ns]
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
      if {![regexp {^A_DOUT\[(\d+)\]$} [get_property $pin lib_pin_name] -> bit]} continue
      set rate [expr {[lindex $counts $bit] / ($window_ns * 1e-9)}]
      set nets [list [get_nets -of_objects $pin]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        tee -variable net_report -quiet [list report_net -digits 6 [get_full_name $net]]
        if {![regexp {Total capacitance: \S+-(\S+)} $net_report -> farads]} {
          stop "no capacitance for [get_full_name $net]"
        }
        set estimate_mw [expr {$estimate_mw + 1000.0 * 0.5 * $farads * 1e-12 * $volts * $volts * $rate}]
        incr estimated_nets
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          }
        }
      }
    }
  }
}

set macros [llength $srams]
puts [format "POWER %s total_mw %.4f macro_mw %.4f cells_mw %.4f macros %d corner %s macro_internal_mw %.4f macro_leakage_mw %.4f read_data_estimate_mw %.4f read_data_nets %d" \
  $window $power(Total) $power(Macro) $cells_mw $macros $corner $power(Macro,internal) $power(Macro,leakage) \
  $estimate_mw $estimated_nets]
