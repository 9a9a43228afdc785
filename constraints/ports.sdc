# DRIVERS AND LOADS
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk s_axil_aclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 $register_outputs

# CLOCK REFERENCES
# Port delays count from the mean clock arrival at the block's registers. Before the clock tree is
# built this is the clock edge itself, and after it a register near the mean becomes the reference pin.
source /opt/signoff/sdc.tcl
set clock_reference(core_clk) [at_mean_arrival core_clk]
set clock_reference(axil_clk) [at_mean_arrival axil_clk]

# PIXEL STREAM
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$clock_reference(core_clk) -max $pixel_budget $pixel_inputs
set_input_delay {*}$clock_reference(core_clk) -min 0.0 $pixel_inputs
set_output_delay {*}$clock_reference(core_clk) -max $pixel_budget [get_ports s_axis_tready]
set_output_delay {*}$clock_reference(core_clk) -min 0.0 [get_ports s_axis_tready]

# WEIGHT STREAM
set weight_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$clock_reference(core_clk) -max $weight_budget [get_ports m_axis_tready]
set_input_delay {*}$clock_reference(core_clk) -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clock_reference(core_clk) -max $weight_budget $weight_outputs
set_output_delay {*}$clock_reference(core_clk) -min 0.0 $weight_outputs

# REGISTER PORT
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$clock_reference(axil_clk) -max $register_budget $register_inputs
set_input_delay {*}$clock_reference(axil_clk) -min 0.0 $register_inputs
set_output_delay {*}$clock_reference(axil_clk) -max $register_budget $register_outputs
set_output_delay {*}$clock_reference(axil_clk) -min 0.0 $register_outputs

# TEST CONTROL
set_input_delay {*}$clock_reference(core_clk) -max [expr {0.5 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$clock_reference(core_clk) -min 0.0 [get_ports {scan_en test_mode}]

# SCAN CHAINS
# Each chain stays within one clock domain, so a scan port is timed against the clock of the flop that
# it meets. Until the chains are stitched the ports meet no flop and take core_clk.
set clock_period(core_clk) $core_period
set clock_period(axil_clk) $axil_period
set axil_flops [lmap cell [all_registers -cells -clock axil_clk] {get_full_name $cell}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -flat -only_cells -endpoints_only -trace_arcs all]
        set command set_input_delay
    } else {
        set reached [get_fanin -to $port -flat -only_cells -startpoints_only -trace_arcs all]
        set command set_output_delay
    }
    set clock core_clk
    foreach cell $reached {
        if {[get_full_name $cell] in $axil_flops} { set clock axil_clk }
    }
    $command {*}$clock_reference($clock) -max [expr {0.5 * $clock_period($clock)}] $port
    $command {*}$clock_reference($clock) -min 0.0 $port
}
