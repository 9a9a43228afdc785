yosys -import
source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# LIBRARIES
read_liberty -lib $cell_lib_slow
foreach lib $sram_libs_slow { read_liberty -lib $lib }

# RTL
set slang_args [list -D SYNTHESIS --top efw --ignore-assertions]
# Depth study only. The committed design keeps the default of LEVELS.
if {[info exists ::env(LEVELS)] && $::env(LEVELS) ne ""} {
  lappend slang_args -G LEVELS=$::env(LEVELS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top efw

# GENERIC SYNTHESIS
synth -flatten -top efw -run :fine
opt -purge
clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_test
synth -top efw -run fine:
chformal -remove
delete t:\$print

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt

setundef -zero
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty $cell_lib_slow {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge

# CLOCK GATE TEST PINS
source [file join [file dirname [info script]] tie_clock_gates.tcl]
opt_clean -purge

# TIES
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# REPORTS
tee -o $out_dir/check.rpt check -mapped
set stat_libs [list -liberty $cell_lib_slow]
foreach lib $sram_libs_slow { lappend stat_libs -liberty $lib }
tee -o $out_dir/cells.rpt stat {*}$stat_libs
tee -o $out_dir/cells_no_buffers.rpt stat {*}$stat_libs \
  t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/efw.v
