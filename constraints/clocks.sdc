# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports clk]

# REGISTER PORT CLOCK
# The chip divides the core clock by two ahead of s_axil_aclk, with rising edges aligned. Both clocks
# are created at their own ports with exact periods, so every path between them is timed as synchronous.
create_clock -name axil_clk -period $axil_period [get_ports s_axil_aclk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SKEW BETWEEN THE CLOCK PINS
# clk and s_axil_aclk are separate branches of the chip's clock tree and may arrive up to 0.1 ns apart,
# which the block's own timing cannot see. Paths between the two clocks carry it on top of the uncertainty.
set pin_skew 0.1
foreach {launch capture} {core_clk axil_clk axil_clk core_clk} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {0.3 + $pin_skew}]
    set_clock_uncertainty -from $launch -to $capture -hold [expr {0.05 + $pin_skew}]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
