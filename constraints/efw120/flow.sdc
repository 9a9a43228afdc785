set core_period 8.333
set axil_period 16.666
set pixel_budget 3.9
set weight_budget 4.4
set register_budget 10.7
set here [file join [file dirname [info script]] ..]

# Functional clocks and budgets of the 120 MHz grade, with scan_en and test_mode free as in the
# 103 MHz flow constraints.
source [file join $here clocks.sdc]
source [file join $here ports.sdc]
source [file join $here resets.sdc]

# TEST MODE
# test_mode is set before a test session and held through it, so no path from it is timed. Its reset bypass
# would otherwise be timed from the pin to every flop's reset and through the port gates to the outputs.
set_false_path -from [get_ports test_mode]

# SCAN ENABLE
# Held at 0 in func. Its setup paths to the root gates' SCE pins are timed by the shift mode's
# 40 ns period, and hold from it stays timed.
set_false_path -setup -from [get_ports scan_en]
