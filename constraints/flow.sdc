set core_period 9.708
set axil_period 19.416
set pixel_budget 3.9
set weight_budget 4.4
set register_budget 10.7
set here [file dirname [info script]]

# Functional clocks and budgets with scan_en and test_mode left free. The shift paths are then repaired in
# the same run, since their hold checks do not depend on the period, and sign-off holds both pins in each mode.
source [file join $here clocks.sdc]
source [file join $here ports.sdc]
source [file join $here resets.sdc]

# TEST MODE
# test_mode is set before a test session and held through it, so no path from it is timed. Its reset bypass
# would otherwise be timed from the pin to every flop's reset and through the port gates to the outputs.
set_false_path -from [get_ports test_mode]

# SCAN ENABLE
# scan_en is held at 0 in func and changes only in shift, whose 40 ns period shift.sdc times. At the
# functional period its paths to the root gates' SCE pins, which are clocked 3.5 ns ahead of the
# registers, are not real and would hold setup repair at them. Hold from scan_en stays timed.
set_false_path -setup -from [get_ports scan_en]
