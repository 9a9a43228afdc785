// AXI4-Lite register file with the committed set and its core-domain copy.
module efw_regs
  import efw_pkg::*;
(
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic         axil_ports_n,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         frame_start,
  input  logic         advance,
  output logic [10:0]  cfg_lines,
  output logic [7:0]   cfg_gain0,
  output logic [7:0]   cfg_gain1,
  output logic [7:0]   cfg_gain2,
  output logic [511:0] cfg_curve,

  input  logic [2:0]   status_sticky,
  input  logic         status_busy,
  input  logic         status_flush,
  output logic         clear_toggle,
  output logic [2:0]   clear_mask,
  output logic         reload_pending
);

  localparam logic [31:0] BLOCK_ID    = 32'h4546_5701;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [9:0]  INDEX_ID          = 10'd0;
  localparam logic [9:0]  INDEX_CTRL        = 10'd1;
  localparam logic [9:0]  INDEX_STATUS      = 10'd2;
  localparam logic [9:0]  INDEX_FRAME_LINES = 10'd3;
  localparam logic [9:0]  INDEX_GAINS       = 10'd4;
  localparam logic [9:0]  INDEX_CURVE       = 10'd16;  // CURVE0 .. CURVE15 at 16 .. 31

  localparam logic [8:0]  LINES_FIELD_RESET = 9'(LINES_RESET / 4);
  localparam logic [7:0]  GAIN0_RESET       = 8'd86;
  localparam logic [7:0]  GAIN1_RESET       = 8'd85;
  localparam logic [7:0]  GAIN2_RESET       = 8'd85;

  function automatic logic [511:0] curve_reset();
    logic [511:0] points;
    for (int k = 0; k < 64; k++) begin
      int distance;
      int value;
      distance = (k > 32) ? k - 32 : 32 - k;
      value = 255 - 8 * distance;
      points[8*k +: 8] = (value > 0) ? 8'(value) : 8'd0;
    end
    return points;
  endfunction

  localparam logic [511:0] CURVE_RESET = curve_reset();

  function automatic logic mapped(input logic [9:0] index);
    return (index <= INDEX_GAINS) || (index[9:4] == 6'd1);
  endfunction

  // WRITE CHANNEL
  // Address, data and strobes are registered at the port and the write is
  // performed one edge after both are held, so no decode starts at the pins.
  logic        address_held;
  logic        data_held;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic aw_fire;
  logic w_fire;
  logic write_done;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;
  logic awready_next;
  logic wready_next;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign write_done = address_held & data_held;
  assign address_held_next = aw_fire | (address_held & ~write_done);
  assign data_held_next = w_fire | (data_held & ~write_done);
  assign bvalid_next = write_done | (s_axil_bvalid & ~s_axil_bready);

  // While a ready is high its channel holds nothing and no response is
  // pending, so the valid pin alone decides the next ready. Written this way
  // the pins stay a gate or two from the flops.
  assign awready_next = s_axil_awready ? ~s_axil_awvalid : ~address_held & ~(s_axil_bvalid & ~s_axil_bready);
  assign wready_next = s_axil_wready ? ~s_axil_wvalid : ~data_held & ~(s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_fire)
      write_index <= s_axil_awaddr[11:2];
    if (w_fire) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Ready and valid outputs are cleared by the port reset, one edge ahead of the logic.
  always_ff @(posedge axil_clk or negedge axil_ports_n) begin
    if (!axil_ports_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_awready <= awready_next;
      s_axil_wready <= wready_next;
      s_axil_bvalid <= bvalid_next;
    end
  end

  // WRITE DECODE
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n)
      s_axil_bresp <= RESP_OKAY;
    else if (write_done)
      s_axil_bresp <= mapped(write_index) ? RESP_OKAY : RESP_SLVERR;
  end

  logic commit;
  logic status_write;

  assign commit = write_done & (write_index == INDEX_CTRL) & write_strobe[0] & write_data[0];
  assign status_write = write_done & (write_index == INDEX_STATUS);

  // LIVE SET
  logic [8:0]   live_lines;
  logic [7:0]   live_gain0;
  logic [7:0]   live_gain1;
  logic [7:0]   live_gain2;
  logic [511:0] live_curve;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      live_lines <= LINES_FIELD_RESET;
      live_gain0 <= GAIN0_RESET;
      live_gain1 <= GAIN1_RESET;
      live_gain2 <= GAIN2_RESET;
    end else if (write_done) begin
      if (write_index == INDEX_FRAME_LINES) begin
        if (write_strobe[0])
          live_lines[5:0] <= write_data[7:2];
        if (write_strobe[1])
          live_lines[8:6] <= write_data[10:8];
      end
      if (write_index == INDEX_GAINS) begin
        if (write_strobe[0])
          live_gain0 <= write_data[7:0];
        if (write_strobe[1])
          live_gain1 <= write_data[15:8];
        if (write_strobe[2])
          live_gain2 <= write_data[23:16];
      end
    end
  end

  for (genvar word = 0; word < 16; word++) begin : g_curve_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      always_ff @(posedge axil_clk or negedge axil_rst_n) begin
        if (!axil_rst_n)
          live_curve[32*word + 8*lane +: 8] <= CURVE_RESET[32*word + 8*lane +: 8];
        else if (write_done && write_index == INDEX_CURVE + 10'(word) && write_strobe[lane])
          live_curve[32*word + 8*lane +: 8] <= write_data[8*lane +: 8];
      end
    end
  end

  // COMMITTED SET
  logic [8:0]   committed_lines;
  logic [7:0]   committed_gain0;
  logic [7:0]   committed_gain1;
  logic [7:0]   committed_gain2;
  logic [511:0] committed_curve;
  logic [1:0]   commit_count;
  logic [1:0]   commit_step;
  logic [1:0]   load_count;
  logic         commit_pending;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      committed_lines <= LINES_FIELD_RESET;
      committed_gain0 <= GAIN0_RESET;
      committed_gain1 <= GAIN1_RESET;
      committed_gain2 <= GAIN2_RESET;
      committed_curve <= CURVE_RESET;
    end else if (commit) begin
      committed_lines <= live_lines;
      committed_gain0 <= live_gain0;
      committed_gain1 <= live_gain1;
      committed_gain2 <= live_gain2;
      committed_curve <= live_curve;
    end
  end

  // A commit moves the count to a value that differs from both the count and
  // the core's copy of it, so a load on the same edge or a second commit can
  // never make a pending commit look taken. The count has no asynchronous
  // reset: while the register port is in reset it follows the core's copy, so
  // a pending commit is cancelled and the core keeps its settings.
  assign commit_step = (commit_count + 2'd1 == load_count) ? commit_count + 2'd2 : commit_count + 2'd1;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n)
      commit_count <= load_count;
    else if (commit)
      commit_count <= commit_step;
  end

  assign commit_pending = (commit_count != load_count);

  // STATUS CLEAR
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      clear_toggle <= 1'b0;
      clear_mask <= 3'b000;
    end else if (status_write) begin
      clear_toggle <= ~clear_toggle;
      clear_mask <= write_strobe[0] ? write_data[2:0] : 3'b000;
    end
  end

  // READ CHANNEL
  // The address is registered on the handshake and the data one edge later,
  // so the decode and the read mux have a whole cycle.
  logic        ar_fire;
  logic        read_pending;
  logic        rvalid_next;
  logic        arready_next;
  logic [9:0]  read_index;
  logic [31:0] read_value;

  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = read_pending | (s_axil_rvalid & ~s_axil_rready);
  assign arready_next = s_axil_arready ? ~s_axil_arvalid : ~read_pending & ~(s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= ar_fire;
  end

  always_ff @(posedge axil_clk) begin
    if (ar_fire)
      read_index <= s_axil_araddr[11:2];
  end

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      INDEX_ID:          read_value = BLOCK_ID;
      INDEX_CTRL:        read_value = {31'd0, commit_pending};
      INDEX_STATUS:      read_value = {22'd0, status_flush, status_busy, 5'd0, status_sticky};
      INDEX_FRAME_LINES: read_value = {21'd0, live_lines, 2'b00};
      INDEX_GAINS:       read_value = {8'd0, live_gain2, live_gain1, live_gain0};
      default: begin
        if (read_index[9:4] == 6'd1)
          read_value = live_curve[32*read_index[3:0] +: 32];
      end
    endcase
  end

  always_ff @(posedge axil_clk or negedge axil_ports_n) begin
    if (!axil_ports_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= arready_next;
      s_axil_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n)
      s_axil_rresp <= RESP_OKAY;
    else if (read_pending)
      s_axil_rresp <= mapped(read_index) ? RESP_OKAY : RESP_SLVERR;
  end

  always_ff @(posedge axil_clk) begin
    if (read_pending)
      s_axil_rdata <= read_value;
  end

  // CORE COPY
  logic        load;
  logic [10:0] committed_height;
  logic [10:0] clamped_height;

  assign load = reload_pending | (frame_start & advance & axil_rst_n & commit_pending);
  assign committed_height = {committed_lines, 2'b00};

  always_comb begin
    clamped_height = committed_height;
    if (committed_height < 11'(LINES_MIN))
      clamped_height = 11'(LINES_MIN);
    if (committed_height > 11'(LINES_MAX))
      clamped_height = 11'(LINES_MAX);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reload_pending <= 1'b1;
      load_count <= 2'd0;
    end else begin
      reload_pending <= 1'b0;
      if (load)
        load_count <= commit_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      cfg_lines <= clamped_height;
      cfg_gain0 <= committed_gain0;
      cfg_gain1 <= committed_gain1;
      cfg_gain2 <= committed_gain2;
      cfg_curve <= committed_curve;
    end
  end

  // CHECKS
  // The ready terms above rely on these.
  always_ff @(posedge axil_clk) begin
    if (axil_rst_n) begin
      assert (!(s_axil_awready && (address_held || s_axil_bvalid)));
      assert (!(s_axil_wready && (data_held || s_axil_bvalid)));
      assert (!(s_axil_arready && (read_pending || s_axil_rvalid)));
    end
  end

endmodule
