set core_period 40.0
set axil_period 40.0
set pixel_budget [expr {0.5 * $core_period}]
set weight_budget [expr {0.5 * $core_period}]
set register_budget [expr {0.5 * $axil_period}]
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# TEST PINS
# Shift runs with test_mode high, which bypasses the reset synchronizers and holds the SRAMs' A_MEN low.
set_case_analysis 1 [get_ports test_mode]
# scan_en high makes every scan flop take its scan input and opens every clock gate through its SCE pin.
set_case_analysis 1 [get_ports scan_en]
# With the synchronizers bypassed a reset pin clears every flop at once, so the tester holds both
# resets inactive for the whole shift. Otherwise the chains would be cleared.
set_case_analysis 1 [get_ports {rst_n s_axil_aresetn}]

source [file join $here ports.sdc]
