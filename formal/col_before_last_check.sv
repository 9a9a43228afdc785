// Invariant of the registered column compare in the 120 MHz grade's input stage.
module col_before_last_check
  import efw_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [10:0] pos_col,
  input logic        col_before_last
);

  localparam logic [10:0] BEFORE_LAST = 11'(LINE_WIDTH - 2);   // 1278

  // Checked only after an edge with the core reset asserted, so that every state checked
  // is reachable from reset. Every input stays free after that edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (reset_seen)
      assert (col_before_last == (pos_col == BEFORE_LAST));
  end

endmodule

bind efw_input col_before_last_check check (.*);
