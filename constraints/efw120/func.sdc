set core_period 8.333
set axil_period 16.666
set pixel_budget 3.9
set weight_budget 4.4
set register_budget 10.7
set here [file join [file dirname [info script]] ..]

source [file join $here clocks.sdc]

# TEST PINS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here resets.sdc]
