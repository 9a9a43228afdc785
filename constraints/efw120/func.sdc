set core_period 8.333
set axil_period 16.666
set pixel_budget 3.9
set weight_budget 4.4
set register_budget 10.7
set here [file join [file dirname [info script]] ..]

source [file join $here clocks.sdc]

# TEST PINS
# test_mode low keeps the reset synchronizers in the reset path and the SRAMs enabled, as in operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects functional data at every scan flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here resets.sdc]
