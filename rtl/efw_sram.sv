// Single-port 1024x64 SRAM with its read capture register.
module efw_sram (
  input  logic        clk_mem,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;
  logic        read_pending;

  // MACRO
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk_mem),
    .A_MEN       ((read | write) & ~test_mode),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read;
  end

  // The macro's clock-to-output leaves about 1.4 ns, so A_DOUT must reach
  // these flops directly. The load enable becomes a clock gate, not a mux.
  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= macro_dout;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(read && write));
  end

endmodule
