source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

set step    $::env(CHECK_STEP)
set corner  $::env(CORNER)
set out_dir $::env(OUT_DIR)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc stop {message} {
  puts stderr "MODEL CHECK FAIL $message"
  exit 1
}

proc read_strict {what command} {
  tee -variable log -quiet $command
  puts -nonewline $log
  set problems [regexp -all -line -inline -nocase {^.*(warning|error).*$} $log]
  if {[llength $problems] > 0} {
    stop "$what: [llength $problems] warnings, first: [lindex $problems 0]"
  }
}

# Worst setup and hold slack of every data port, in ns, from the paths that start or end there.
proc write_port_slacks {name} {
  set file [open $name w]
  set count 0
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in {clk s_axil_aclk}} continue
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
      }
      lappend slacks [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
    }
    puts $file "$port [join $slacks { }]"
    incr count
  }
  close $file
  puts "MODEL CHECK $count ports written to $name"
}

# THE BLOCK ITSELF
# Flat netlist, the corner's SPEF and the block's own SDC, drivers included. write_timing_model
# leaves derates out of the model, so they are removed here as well.
if {$step eq "flat"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs { read_lef $lef }
  read_liberty [set cell_lib_$corner]
  foreach lib [set sram_libs_$corner] { read_liberty $lib }
  read_verilog $::env(NETLIST)
  link_design efw
  read_spef $::env(SPEF)

  set ::env(SIGNOFF_MODE)   func
  set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
  set ::env(SIGNOFF_ROLE)   $corner
  set ::SIGNOFF_MODE   func
  set ::SIGNOFF_CORNER [dict get $corner_names $corner]
  set ::SIGNOFF_ROLE   $corner
  set ::clock_tree_built 1
  read_strict SDC [list read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]]
  read_spef $::env(SPEF)
  write_port_slacks $out_dir/flat_derated.txt
  unset_timing_derate
  write_port_slacks $out_dir/flat.txt
  exit 0
}

# THE MODEL IN A WRAPPER
# The wrapper has the block's ports and one instance of the model, so the chip's SDC reads as is.
if {$step eq "model"} {
  set ports {}
  set file [open $::env(NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $file
  if {[llength $ports] == 0} { stop "no ports in $::env(NETLIST)" }
  set wrapper [open $out_dir/wrapper.v w]
  puts $wrapper "module efw_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $wrapper "  $direction [expr {$range eq {} ? {} : "$range "}]$name;"
  }
  puts $wrapper "  efw u_efw ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $::env(ABSTRACT)
  read_liberty [set cell_lib_$corner]
  read_liberty $::env(MODEL)
  read_verilog $out_dir/wrapper.v
  link_design efw_wrapper
  set efw_corner $corner
  read_strict SDC [list read_sdc $::env(CHIP_SDC)]
  write_port_slacks $out_dir/model.txt
  exit 0
}

# COMPARISON
# Every port check must agree within the tolerance, and a check on one side only fails.
if {$step eq "compare"} {
  set tolerance $::env(TOLERANCE)
  proc read_slacks {name} {
    set slacks {}
    set file [open $name]
    while {[gets $file line] >= 0} {
      if {[llength $line] != 3} { stop "unparsed line in $name: $line" }
      dict set slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    return $slacks
  }
  set flat [read_slacks $out_dir/flat.txt]
  set derated [read_slacks $out_dir/flat_derated.txt]
  set model [read_slacks $out_dir/model.txt]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    stop "the model and the block have different ports"
  }

  set compared 0
  set failures 0
  set worst {setup 0.0 hold 0.0}
  set derate_effect 0.0
  puts [format "%-22s %-5s %9s %9s %9s %9s" port check block model difference derated]
  dict for {port pair} $flat {
    foreach check {setup hold} index {0 1} {
      set block_slack [lindex $pair $index]
      set model_slack [lindex [dict get $model $port] $index]
      set derated_slack [lindex [dict get $derated $port] $index]
      if {$block_slack eq "none" && $model_slack eq "none"} continue
      if {$block_slack eq "none" || $model_slack eq "none"} {
        puts [format "%-22s %-5s %9s %9s  only one side has a check" $port $check $block_slack $model_slack]
        incr failures
        continue
      }
      incr compared
      set difference [expr {$model_slack - $block_slack}]
      if {abs($difference) > abs([dict get $worst $check])} { dict set worst $check $difference }
      if {$derated_slack ne "none"} {
        set derate_effect [expr {max($derate_effect, $block_slack - $derated_slack)}]
      }
      set mark ""
      if {abs($difference) > $tolerance} {
        set mark "  over $tolerance ns"
        incr failures
      }
      if {$mark ne "" || [info exists ::env(VERBOSE)]} {
        puts [format "%-22s %-5s %9.4f %9.4f %9.4f %9s%s" $port $check $block_slack $model_slack $difference \
          $derated_slack $mark]
      }
    }
  }
  puts [format "MODEL CHECK %s: %d port checks, worst difference setup %+.4f ns, hold %+.4f ns, tolerance %.3f ns" \
    $corner $compared [dict get $worst setup] [dict get $worst hold] $tolerance]
  puts [format "MODEL CHECK %s: the block's 5%% derates take up to %.4f ns of port slack, which the model leaves out" \
    $corner $derate_effect]
  if {$compared == 0} { stop "no port check compared" }
  if {$failures > 0} { stop "$failures port checks differ by more than $tolerance ns or exist on one side only" }
  puts "MODEL CHECK PASS $corner"
  exit 0
}

stop "unknown step $step"
