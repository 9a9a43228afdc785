// Four-state check that no control output of efw is unknown after reset.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CHAINS       = 12;
  localparam int RESET_EDGES  = 5;     // minimum reset length, in edges of the own clock
  localparam int IDLE_CYCLES  = 400;
  localparam int FRAME_BEATS  = 48;
  localparam int TAIL_CYCLES  = 300;
  localparam int TIMEOUT      = 64;
  localparam int OUTPUTS      = 9;

  localparam logic [11:0] ADDR_ID    = 12'h000;
  localparam logic [11:0] ADDR_GAINS = 12'h010;
  logic [31:0] id_value = 32'h4546_5701;  // +id= for the revised block

  // CLOCKS
  // Both clocks toggle from their own processes, so that the divided clock rises in the
  // same time step as the core clock and neither domain sees the other's new values.
  logic clk         = 1'b0;
  logic s_axil_aclk = 1'b0;

  initial forever #4.854 clk = ~clk;

  initial begin
    #4.854;
    forever begin
      s_axil_aclk = ~s_axil_aclk;
      #9.708;
    end
  end

  // DEVICE UNDER TEST
  logic              rst_n          = 1'b0;
  logic [63:0]       s_axis_tdata   = '0;
  logic              s_axis_tvalid  = 1'b0;
  logic              s_axis_tready;
  logic              s_axis_tlast   = 1'b0;
  logic              s_axis_tuser   = 1'b0;
  logic [15:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tready  = 1'b1;
  logic              m_axis_tlast;
  logic              m_axis_tuser;
  logic              s_axil_aresetn = 1'b0;
  logic [11:0]       s_axil_awaddr  = '0;
  logic              s_axil_awvalid = 1'b0;
  logic              s_axil_awready;
  logic [31:0]       s_axil_wdata   = '0;
  logic [3:0]        s_axil_wstrb   = '0;
  logic              s_axil_wvalid  = 1'b0;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_bready  = 1'b1;
  logic [11:0]       s_axil_araddr  = '0;
  logic              s_axil_arvalid = 1'b0;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic              s_axil_rready  = 1'b1;
  logic              scan_en        = 1'b0;
  logic              test_mode      = 1'b0;
  logic [CHAINS-1:0] scan_in        = '0;
  logic [CHAINS-1:0] scan_out;

  efw dut (.*);

  // OUTPUT CHECK
  // Every control output is sampled at each falling core edge once its own reset has been
  // released. Each unknown output is reported on its first cycle and counted after that.
  logic core_released = 1'b0;
  logic axil_released = 1'b0;
  int   core_cycle    = 0;
  int   unknown_count [OUTPUTS];
  int   failures      = 0;

  string output_names [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};

  logic [OUTPUTS-1:0] values;
  logic [OUTPUTS-1:0] checked;

  assign values = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                   m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
  assign checked = {{5{axil_released}}, {4{core_released}}};

  initial begin
    $timeformat(-9, 3, " ns", 0);
    foreach (unknown_count[i])
      unknown_count[i] = 0;
  end

  always @(negedge clk) begin
    if (core_released)
      core_cycle <= core_cycle + 1;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (checked[i] && $isunknown(values[i])) begin
        if (unknown_count[i] == 0)
          $display("XCHECK FAIL %s is %b at %t, core cycle %0d", output_names[i], values[i],
                   $realtime, core_cycle);
        unknown_count[i]++;
      end
    end
  end

  // RESETS
  // Both pins are low from time zero for exactly the minimum length of their own domain.
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("XCHECK rst_n released at %t", $realtime);
  end

  initial begin
    repeat (RESET_EDGES) @(posedge s_axil_aclk);
    @(negedge s_axil_aclk);
    s_axil_aresetn = 1'b1;
    axil_released = 1'b1;
    $display("XCHECK s_axil_aresetn released at %t", $realtime);
  end

  // REGISTER ACCESS
  // Inputs change at falling edges, and a handshake counts when ready was high at the
  // falling edge before the rising one.
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    logic ready;
    @(negedge s_axil_aclk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      ready = s_axil_arready;
      @(negedge s_axil_aclk);
      waited++;
    end while (ready !== 1'b1 && waited < TIMEOUT);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < 2 * TIMEOUT) begin
      @(negedge s_axil_aclk);
      waited++;
    end
    data = s_axil_rdata;
    if (waited >= 2 * TIMEOUT) begin
      $display("XCHECK FAIL read of 0x%03h got no response", address);
      failures++;
    end
    @(negedge s_axil_aclk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    logic address_taken;
    logic data_taken;
    @(negedge s_axil_aclk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    waited = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken) && waited < TIMEOUT) begin
      if (s_axil_awready === 1'b1 && s_axil_awvalid)
        address_taken = 1'b1;
      if (s_axil_wready === 1'b1 && s_axil_wvalid)
        data_taken = 1'b1;
      @(negedge s_axil_aclk);
      waited++;
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    while (s_axil_bvalid !== 1'b1 && waited < 2 * TIMEOUT) begin
      @(negedge s_axil_aclk);
      waited++;
    end
    if (waited >= 2 * TIMEOUT) begin
      $display("XCHECK FAIL write of 0x%03h got no response", address);
      failures++;
    end
    @(negedge s_axil_aclk);
  endtask

  // STIMULUS
  logic [31:0] read_value;
  int          accepted  = 0;
  int          ready_seen = 0;

  always @(negedge clk)
    if (core_released && s_axis_tready === 1'b1)
      ready_seen++;

  initial begin
    logic [63:0] pixel;
    int waited;

    if ($value$plusargs("id=%h", id_value))
      $display("XCHECK expecting ID 0x%08h", id_value);

    wait (core_released && axil_released);
    repeat (IDLE_CYCLES) @(negedge clk);

    axil_read(ADDR_ID, read_value);
    if (read_value !== id_value) begin
      $display("XCHECK FAIL ID read 0x%08h, expected 0x%08h", read_value, id_value);
      failures++;
    end
    axil_write(ADDR_GAINS, 32'h0040_4040);
    axil_read(ADDR_GAINS, read_value);
    if (read_value !== 32'h0040_4040) begin
      $display("XCHECK FAIL GAINS read 0x%08h after writing 0x00404040", read_value);
      failures++;
    end

    // A frame start and a few beats of its first line, with the sink always ready.
    pixel = 64'h0123_4567_89AB_CDEF;
    waited = 0;
    @(negedge clk);
    while (accepted < FRAME_BEATS && waited < FRAME_BEATS + TIMEOUT) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = pixel;
      s_axis_tuser  = (accepted == 0);
      if (s_axis_tready === 1'b1) begin
        accepted++;
        pixel = {pixel[62:0], pixel[63] ^ pixel[62] ^ pixel[60] ^ pixel[59]};
      end
      @(negedge clk);
      waited++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    repeat (TAIL_CYCLES) @(negedge clk);

    // VERDICT
    if (ready_seen == 0) begin
      $display("XCHECK FAIL s_axis_tready never rose after reset");
      failures++;
    end
    if (accepted != FRAME_BEATS) begin
      $display("XCHECK FAIL %0d of %0d beats accepted", accepted, FRAME_BEATS);
      failures++;
    end
    foreach (unknown_count[i]) begin
      if (unknown_count[i] > 0) begin
        $display("XCHECK FAIL %s unknown in %0d cycles", output_names[i], unknown_count[i]);
        failures++;
      end
    end
    $display("XCHECK %0d core cycles after rst_n, %0d beats accepted, %0d failures",
             core_cycle, accepted, failures);
    if (failures == 0)
      $display("XCHECK PASS");
    $finish;
  end

endmodule
