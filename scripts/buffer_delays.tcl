set flow_corners {slow}
source [file join [file dirname [info script]] .. flow load.tcl]

# Stage delay of a clock buffer driving one of its kind at the end of a wire, at the slow corner,
# with the flow's clock wire and sign-off's capacitance scale. Each case is a chain of six
# buffers, and the delay is read across the fourth, where the input slew has settled.
set work [file join $::env(TMPDIR) buffer_delays.[pid]]
file mkdir $work
set segments 20
set lengths {300 500 700}
set buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# NETLIST
set file [open $work/chains.v w]
puts $file "module chains ([join [lmap buffer $buffers {set _ "${buffer}_in, ${buffer}_out"}] {, }]);"
foreach buffer $buffers { puts $file "  input ${buffer}_in;\n  output ${buffer}_out;" }
foreach buffer $buffers {
  foreach length $lengths {
    set previous ${buffer}_in
    if {$length ne [lindex $lengths 0]} { set previous ${buffer}_[lindex $lengths [expr {[lsearch $lengths $length] - 1}]]_5 }
    for {set k 0} {$k < 6} {incr k} {
      set net ${buffer}_${length}_$k
      if {$k == 5 && $length == [lindex $lengths end]} {
        set net ${buffer}_out
      } else {
        puts $file "  wire $net;"
      }
      puts $file "  $buffer u_${buffer}_${length}_$k (.A($previous), .X($net));"
      set previous $net
    }
  }
}
puts $file "endmodule"
close $file

read_verilog $work/chains.v
link_design chains
source $wire_rc_file

# PARASITICS
lassign $wire_clock ohm_per_um pf_per_um
set ohm_per_um [expr {$ohm_per_um * 1000.0}]
set ff_per_um [expr {$pf_per_um * 1000.0 * [dict get $spef_cap_scale slow]}]
# Each wire is a ladder of equal segments, with half a segment's capacitance at either end.
set file [open $work/chains.spef w]
puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chains\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach buffer $buffers {
  foreach length $lengths {
    for {set k 0} {$k < 5} {incr k} {
      set net ${buffer}_${length}_$k
      set driver u_${buffer}_${length}_$k:X
      set load u_${buffer}_${length}_[expr {$k + 1}]:A
      set resistance [expr {$ohm_per_um * $length / $segments}]
      set capacitance [expr {$ff_per_um * $length / $segments}]
      puts $file "*D_NET $net [format %.4f [expr {$ff_per_um * $length}]]\n*CONN\n*I $driver O\n*I $load I\n*CAP"
      set nodes [concat [list $driver] [lmap index [lrange [lsearch -all [lrepeat $segments x] x] 1 end] {set _ $net:$index}] [list $load]]
      set count 0
      foreach node $nodes {
        set share [expr {$node eq $driver || $node eq $load ? 0.5 : 1.0}]
        puts $file "[incr count] $node [format %.5f [expr {$share * $capacitance}]]"
      }
      puts $file "*RES"
      set count 0
      foreach from [lrange $nodes 0 end-1] to [lrange $nodes 1 end] {
        puts $file "[incr count] $from $to [format %.4f $resistance]"
      }
      puts $file "*END\n"
    }
  }
}
close $file

# The chains are timed as data from a virtual clock, so that every pin has an arrival. The
# wires come from the parasitics below in either case.
create_clock -name reference -period 10
set_input_delay 0 -clock reference [all_inputs]
set_output_delay 0 -clock reference [all_outputs]
set_input_transition 0.05 [all_inputs]
read_spef $work/chains.spef
file delete -force $work
sta::worst_slack_cmd max

proc arrival {name} {
  set path [sta::vertex_worst_arrival_path [lindex [[get_pins $name] vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    puts stderr "BUFFER DELAYS no clock arrival at $name"
    exit 1
  }
  return [expr {[$path arrival] * 1e12}]
}

# TABLE
# Delay per mm is the stage delay over the wire length, and the last column the best of the three.
puts [format "%-16s %s %s" buffer [join [lmap length $lengths {format "%7s" "$length um"}] " "] "   best, ns per mm"]
foreach buffer $buffers {
  set delays {}
  set per_mm {}
  foreach length $lengths {
    set delay [expr {[arrival u_${buffer}_${length}_4/A] - [arrival u_${buffer}_${length}_3/A]}]
    if {$delay <= 0} {
      puts stderr "BUFFER DELAYS $buffer at $length um: stage delay $delay ps"
      exit 1
    }
    lappend delays [format "%4.0f ps" $delay]
    lappend per_mm [expr {$delay / $length}]
  }
  puts [format "%-16s %s %8.2f" $buffer [join [lmap delay $delays {format "%7s" $delay}] " "] [tcl::mathfunc::min {*}$per_mm]]
}
