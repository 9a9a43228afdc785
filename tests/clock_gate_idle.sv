// Rising edges of the root gated clocks in a time window of a testbench run.
`timescale 1ns / 1ps

module clock_gate_idle;

  localparam int GATES = 8;

  localparam string NAMES [GATES] = '{
    "u_gate_if", "u_gate_front", "u_gate_front_mem", "u_gate_coarse",
    "u_gate_coarse_mem", "u_gate_weight", "u_gate_out", "u_gate_out_mem"};

  // These are RTL instance names. A netlist flattens them, so the probe is
  // built with the RTL only.
  wire [GATES-1:0] gated_clock = {
    efw_tb.dut.u_gate_out_mem.gated_clk,
    efw_tb.dut.u_gate_out.gated_clk,
    efw_tb.dut.u_gate_weight.gated_clk,
    efw_tb.dut.u_gate_coarse_mem.gated_clk,
    efw_tb.dut.u_gate_coarse.gated_clk,
    efw_tb.dut.u_gate_front_mem.gated_clk,
    efw_tb.dut.u_gate_front.gated_clk,
    efw_tb.dut.u_gate_if.gated_clk};

  real    start_ns = -1.0;
  real    end_ns = -1.0;
  longint edges [GATES];
  longint window_edges [GATES];

  initial begin
    if (!$value$plusargs("gate_start_ns=%f", start_ns) || !$value$plusargs("gate_end_ns=%f", end_ns)) begin
      start_ns = -1.0;
      end_ns = -1.0;
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    initial begin
      edges[gate] = 0;
      window_edges[gate] = 0;
    end

    always @(posedge gated_clock[gate]) begin
      edges[gate]++;
      if ($realtime >= start_ns && $realtime <= end_ns)
        window_edges[gate]++;
    end
  end

  final begin
    for (int gate = 0; gate < GATES; gate++)
      $display("GATE %s edges %0d window_edges %0d window_ns %0d %0d", NAMES[gate], edges[gate], window_edges[gate],
               longint'(start_ns), longint'(end_ns));
  end

endmodule

bind efw_tb clock_gate_idle gate_probe();
