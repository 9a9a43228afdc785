// Scan shift test that flushes a pseudo-random pattern through every chain of efw.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS       = 12;
  localparam int SEARCH_LIMIT = 1024;   // longest chain that a length search can find
  localparam int SHIFTS       = 2 * SEARCH_LIMIT + 16;

  // CLOCKS
  // Shift runs both clocks at 40 ns, in phase, from one process.
  logic clk         = 1'b0;
  logic s_axil_aclk = 1'b0;

  initial forever begin
    #20;
    clk = ~clk;
    s_axil_aclk = ~s_axil_aclk;
  end

  // DEVICE UNDER TEST
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              s_axis_tready;
  logic [15:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              m_axis_tuser;
  logic              s_axil_awready;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;

  efw dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERNS
  // Each chain gets its own xorshift sequence, so a chain that returns another chain's
  // bits fails as well.
  logic        pattern  [CHAINS][SHIFTS];
  logic        observed [CHAINS][SHIFTS];
  logic [15:0] listed   [CHAINS];
  int          measured [CHAINS];

  function automatic void fill_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  endfunction

  // A chain of length L shows pattern bit k at scan_out after k + L rising edges.
  function automatic int first_mismatch(int chain, int length);
    for (int shift = length; shift < SHIFTS; shift++)
      if (observed[chain][shift] !== pattern[chain][shift - length])
        return shift;
    return -1;
  endfunction

  // SHIFT
  string lengths_file;
  bit    have_list;
  int    failures = 0;

  initial begin
    have_list = $value$plusargs("lengths=%s", lengths_file);
    if (have_list)
      $readmemh(lengths_file, listed);
    fill_patterns();

    // observed[k] is read after k rising edges, and edge k + 1 takes pattern bit k.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern[chain][shift];
      end
      @(negedge clk);
    end

    // CHAIN BY CHAIN
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      measured[chain] = 0;
      for (int length = 1; length <= SEARCH_LIMIT && measured[chain] == 0; length++)
        if (first_mismatch(chain, length) < 0)
          measured[chain] = length;

      if (have_list) begin
        wrong = first_mismatch(chain, int'(listed[chain]));
        if (listed[chain] == 0 || listed[chain] > SEARCH_LIMIT) begin
          $display("SCAN FAIL chain %0d: listed length %0d is outside 1 to %0d",
                   chain, listed[chain], SEARCH_LIMIT);
          failures++;
        end else if (wrong >= 0) begin
          $display("SCAN FAIL chain %0d: listed length %0d, first wrong bit is pattern bit %0d (shift %0d), read %b, expected %b; %s",
                   chain, listed[chain], wrong - int'(listed[chain]), wrong,
                   observed[chain][wrong], pattern[chain][wrong - int'(listed[chain])],
                   measured[chain] > 0 ? $sformatf("the pattern returns after %0d shifts", measured[chain])
                                       : "the pattern never returns whole");
          failures++;
        end else begin
          $display("SCAN chain %0d: %0d flops, pattern returned (found by shifting: %0d)",
                   chain, listed[chain], measured[chain]);
        end
      end else if (measured[chain] == 0) begin
        $display("SCAN FAIL chain %0d: the pattern never returns whole within %0d shifts",
                 chain, SEARCH_LIMIT);
        failures++;
      end else begin
        $display("SCAN chain %0d: pattern returned after %0d shifts", chain, measured[chain]);
      end
    end

    $display("SCAN %0d chains, %0d shifts, %0d failures", CHAINS, SHIFTS, failures);
    if (failures == 0)
      $display("SCAN PASS");
    $finish;
  end

endmodule
