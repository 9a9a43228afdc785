# CORE RESET
# rst_n is asynchronous to both clocks, and outside test mode it reaches only the first stage of its own
# synchronizer. The path is bounded to one core period, so a new level reaches the synchronizer within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# An asynchronous edge has no hold requirement against the clock.
set_false_path -hold -from [get_ports rst_n]

# REGISTER PORT RESET
# s_axil_aresetn is asynchronous as well and reaches only the first stage of the axil_clk synchronizer.
# It is bounded to one period of that clock.
set_max_delay -ignore_clock_latency -from [get_ports s_axil_aresetn] $axil_period
# An asynchronous edge has no hold requirement against the clock.
set_false_path -hold -from [get_ports s_axil_aresetn]
