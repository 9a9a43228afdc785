// Reset synchronizer for assertion and release in one clock domain.
module efw_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic ports_n,
  output logic window
);

  logic sample_n;
  logic request_n;
  logic logic_n;
  logic released_n;

  // SYNCHRONIZER
  // Assertion is synchronous too, so these flops have no reset and the pin
  // must be held low for the minimum length with the clock running.
  always_ff @(posedge clk) begin
    sample_n   <= rst_pin_n;
    request_n  <= sample_n;
    logic_n    <= request_n;
    released_n <= logic_n;
  end

  // OUTPUTS
  // The port gate falls with the request, one edge ahead of the logic reset,
  // and rises together with it, so port flops can first set one edge later.
  assign rst_n   = test_mode ? rst_pin_n : logic_n;
  assign ports_n = test_mode ? rst_pin_n : request_n & logic_n;
  assign window  = ~(request_n & logic_n & released_n);

endmodule
