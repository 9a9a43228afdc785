// Sink stalls with an output beat pending, against the depth of the output FIFO.
`timescale 1ns / 1ps

`ifndef OUTPUT_FIFO_DEPTH
`define OUTPUT_FIFO_DEPTH 8
`endif

module sink_stall_watch (
  input logic clk,
  input logic rst_n,
  input logic valid,
  input logic ready
);

  localparam int FIFO_DEPTH = `OUTPUT_FIFO_DEPTH;
  localparam int LONG_STALL = 200;

  longint length = 0;
  longint stalls = 0;
  longint longest = 0;
  longint over_fifo = 0;
  longint over_long = 0;

  function automatic void close_stall();
    stalls++;
    if (length > longest)
      longest = length;
    if (length > FIFO_DEPTH)
      over_fifo++;
    if (length > LONG_STALL)
      over_long++;
    length = 0;
  endfunction

  always @(posedge clk)
    if (rst_n && valid && !ready)
      length++;
    else if (length > 0)
      close_stall();

  final begin
    if (length > 0)
      close_stall();
    $display("SINK_STALLS fifo_depth %0d stalls %0d longest %0d over_fifo %0d over_%0d %0d",
             FIFO_DEPTH, stalls, longest, over_fifo, LONG_STALL, over_long);
  end

endmodule

bind efw_tb sink_stall_watch sink_watch (.clk(clk), .rst_n(rst_n), .valid(m_axis_tvalid), .ready(m_axis_tready));
