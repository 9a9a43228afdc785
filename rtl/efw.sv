// Exposure-fusion weight generator, top level.
module efw
  import efw_pkg::*;
#(
  parameter int LEVELS = 2
) (
  // CORE CLOCK AND RESET
  input  logic                   clk,
  input  logic                   rst_n,

  // PIXEL STREAM
  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tuser,

  // WEIGHT STREAM
  output logic [15:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tuser,

  // REGISTER PORT
  input  logic                   s_axil_aclk,
  input  logic                   s_axil_aresetn,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic core_ports_n;
  logic core_window;
  logic axil_rst_n;
  logic axil_ports_n;

  efw_reset_sync u_sync_core (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .ports_n   (core_ports_n),
    .window    (core_window)
  );

  efw_reset_sync u_sync_axil (
    .clk       (s_axil_aclk),
    .rst_pin_n (s_axil_aresetn),
    .test_mode (test_mode),
    .rst_n     (axil_rst_n),
    .ports_n   (axil_ports_n),
    .window    ()
  );

  // ROOT CLOCK GATES
  logic if_enable;
  logic advance;
  logic clk_if;
  logic clk_front;
  logic clk_front_mem;
  logic clk_coarse;
  logic clk_coarse_mem;
  logic clk_weight;
  logic clk_out;
  logic clk_out_mem;

  efw_clock_gate u_gate_if (
    .clk         (clk),
    .enable      (if_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_if)
  );

  efw_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  efw_clock_gate u_gate_front_mem (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_front_mem)
  );

  efw_clock_gate u_gate_coarse (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_coarse)
  );

  efw_clock_gate u_gate_coarse_mem (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_coarse_mem)
  );

  efw_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_weight)
  );

  efw_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  efw_clock_gate u_gate_out_mem (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_out_mem)
  );

  // CONFIGURATION AND STATUS
  logic [10:0]  cfg_lines;
  logic [7:0]   cfg_gain0;
  logic [7:0]   cfg_gain1;
  logic [7:0]   cfg_gain2;
  logic [511:0] cfg_curve;
  logic [2:0]   status_sticky;
  logic         status_busy;
  logic         status_flush;
  logic         clear_toggle;
  logic [2:0]   clear_mask;
  logic         reload_pending;

  // INPUT STAGE
  logic        frame_start;
  logic [10:0] pos_row;
  logic [10:0] pos_col;
  logic [31:0] pos_pixel;
  logic        pos_in_image;
  logic        out_room;
  logic        out_busy;

  efw_input u_input (
    .clk           (clk_if),
    .rst_n         (core_rst_n),
    .ports_n       (core_ports_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .cfg_lines     (cfg_lines),
    .out_room      (out_room),
    .out_busy      (out_busy),
    .clear_toggle  (clear_toggle),
    .clear_mask    (clear_mask),
    .reset_window  (core_window | reload_pending),
    .advance       (advance),
    .frame_start   (frame_start),
    .pos_row       (pos_row),
    .pos_col       (pos_col),
    .pos_pixel     (pos_pixel),
    .pos_in_image  (pos_in_image),
    .status_sticky (status_sticky),
    .status_busy   (status_busy),
    .status_flush  (status_flush),
    .if_enable     (if_enable)
  );

  // LEVEL 0
  logic             col0_valid;
  logic [10:0]      col0_row;
  logic [10:0]      col0_col;
  logic [4:0][31:0] col0_pixels;

  efw_linebuf0 u_linebuf0 (
    .clk          (clk_front),
    .clk_mem      (clk_front_mem),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .frame_start  (frame_start),
    .cfg_lines    (cfg_lines),
    .pos_row      (pos_row),
    .pos_col      (pos_col),
    .pos_pixel    (pos_pixel),
    .pos_in_image (pos_in_image),
    .col_valid    (col0_valid),
    .col_row      (col0_row),
    .col_col      (col0_col),
    .col_pixels   (col0_pixels)
  );

  logic        pix1_valid;
  logic [10:0] pix1_row;
  logic [10:0] pix1_col;
  logic [31:0] pix1_data;

  efw_decimate #(
    .WIDTH (LINE_WIDTH)
  ) u_decimate1 (
    .clk         (clk_front),
    .rst_n       (core_rst_n),
    .frame_start (frame_start),
    .col_valid   (col0_valid),
    .col_row     (col0_row),
    .col_col     (col0_col),
    .col_pixels  (col0_pixels),
    .pix_valid   (pix1_valid),
    .pix_row     (pix1_row),
    .pix_col     (pix1_col),
    .pix_data    (pix1_data)
  );

  logic        wt0_valid;
  logic [10:0] wt0_row;
  logic [10:0] wt0_col;
  logic [21:0] wt0_long;
  logic [21:0] wt0_short;

  efw_weight #(
    .WIDTH (LINE_WIDTH)
  ) u_weight0 (
    .clk         (clk_weight),
    .rst_n       (core_rst_n),
    .frame_start (frame_start),
    .cfg_curve   (cfg_curve),
    .col_valid   (col0_valid),
    .col_row     (col0_row),
    .col_col     (col0_col),
    .col_pixels  (col0_pixels[4:2]),
    .wt_valid    (wt0_valid),
    .wt_row      (wt0_row),
    .wt_col      (wt0_col),
    .wt_long     (wt0_long),
    .wt_short    (wt0_short)
  );

  logic        nw0_valid;
  logic [10:0] nw0_row;
  logic [10:0] nw0_col;
  logic [7:0]  nw0_weight;

  efw_normalize u_normalize0 (
    .clk         (clk_weight),
    .rst_n       (core_rst_n),
    .frame_start (frame_start),
    .wt_valid    (wt0_valid),
    .wt_row      (wt0_row),
    .wt_col      (wt0_col),
    .wt_long     (wt0_long),
    .wt_short    (wt0_short),
    .nw_valid    (nw0_valid),
    .nw_row      (nw0_row),
    .nw_col      (nw0_col),
    .nw_weight   (nw0_weight)
  );

  // LEVEL 1
  logic             col1_valid;
  logic [10:0]      col1_row;
  logic [10:0]      col1_col;
  logic [4:0][31:0] col1_pixels;

  efw_linebuf1 u_linebuf1 (
    .clk         (clk_coarse),
    .clk_mem     (clk_coarse_mem),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .frame_start (frame_start),
    .cfg_lines   (cfg_lines),
    .pix_valid   (pix1_valid),
    .pix_row     (pix1_row),
    .pix_col     (pix1_col),
    .pix_data    (pix1_data),
    .col_valid   (col1_valid),
    .col_row     (col1_row),
    .col_col     (col1_col),
    .col_pixels  (col1_pixels)
  );

  logic        wt1_valid;
  logic [10:0] wt1_row;
  logic [10:0] wt1_col;
  logic [21:0] wt1_long;
  logic [21:0] wt1_short;

  efw_weight #(
    .WIDTH (LINE_WIDTH / 2)
  ) u_weight1 (
    .clk         (clk_weight),
    .rst_n       (core_rst_n),
    .frame_start (frame_start),
    .cfg_curve   (cfg_curve),
    .col_valid   (col1_valid),
    .col_row     (col1_row),
    .col_col     (col1_col),
    .col_pixels  (col1_pixels[4:2]),
    .wt_valid    (wt1_valid),
    .wt_row      (wt1_row),
    .wt_col      (wt1_col),
    .wt_long     (wt1_long),
    .wt_short    (wt1_short)
  );

  logic        nw1_valid;
  logic [10:0] nw1_row;
  logic [10:0] nw1_col;
  logic [7:0]  nw1_weight;

  efw_normalize u_normalize1 (
    .clk         (clk_weight),
    .rst_n       (core_rst_n),
    .frame_start (frame_start),
    .wt_valid    (wt1_valid),
    .wt_row      (wt1_row),
    .wt_col      (wt1_col),
    .wt_long     (wt1_long),
    .wt_short    (wt1_short),
    .nw_valid    (nw1_valid),
    .nw_row      (nw1_row),
    .nw_col      (nw1_col),
    .nw_weight   (nw1_weight)
  );

  // LEVEL 2
  logic [3:0][7:0] rd_w2;

  if (LEVELS == 3) begin : g_level2
    logic        pix2_valid;
    logic [10:0] pix2_row;
    logic [10:0] pix2_col;
    logic [31:0] pix2_data;

    efw_decimate #(
      .WIDTH (LINE_WIDTH / 2)
    ) u_decimate2 (
      .clk         (clk_front),
      .rst_n       (core_rst_n),
      .frame_start (frame_start),
      .col_valid   (col1_valid),
      .col_row     (col1_row),
      .col_col     (col1_col),
      .col_pixels  (col1_pixels),
      .pix_valid   (pix2_valid),
      .pix_row     (pix2_row),
      .pix_col     (pix2_col),
      .pix_data    (pix2_data)
    );

    logic             col2_valid;
    logic [10:0]      col2_row;
    logic [10:0]      col2_col;
    logic [2:0][31:0] col2_pixels;
    logic             nw2_valid;
    logic [10:0]      nw2_row;
    logic [10:0]      nw2_col;
    logic [7:0]       nw2_weight;

    efw_linebuf2 u_linebuf2 (
      .clk         (clk_coarse),
      .clk_mem     (clk_coarse_mem),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .frame_start (frame_start),
      .cfg_lines   (cfg_lines),
      .pix_valid   (pix2_valid),
      .pix_row     (pix2_row),
      .pix_col     (pix2_col),
      .pix_data    (pix2_data),
      .col_valid   (col2_valid),
      .col_row     (col2_row),
      .col_col     (col2_col),
      .col_pixels  (col2_pixels),
      .nw_valid    (nw2_valid),
      .nw_row      (nw2_row),
      .nw_col      (nw2_col),
      .nw_weight   (nw2_weight),
      .pos_row     (pos_row),
      .pos_col     (pos_col),
      .rd_w2       (rd_w2)
    );

    logic        wt2_valid;
    logic [10:0] wt2_row;
    logic [10:0] wt2_col;
    logic [21:0] wt2_long;
    logic [21:0] wt2_short;

    efw_weight #(
      .WIDTH (LINE_WIDTH / 4)
    ) u_weight2 (
      .clk         (clk_weight),
      .rst_n       (core_rst_n),
      .frame_start (frame_start),
      .cfg_curve   (cfg_curve),
      .col_valid   (col2_valid),
      .col_row     (col2_row),
      .col_col     (col2_col),
      .col_pixels  (col2_pixels),
      .wt_valid    (wt2_valid),
      .wt_row      (wt2_row),
      .wt_col      (wt2_col),
      .wt_long     (wt2_long),
      .wt_short    (wt2_short)
    );

    efw_normalize u_normalize2 (
      .clk         (clk_weight),
      .rst_n       (core_rst_n),
      .frame_start (frame_start),
      .wt_valid    (wt2_valid),
      .wt_row      (wt2_row),
      .wt_col      (wt2_col),
      .wt_long     (wt2_long),
      .wt_short    (wt2_short),
      .nw_valid    (nw2_valid),
      .nw_row      (nw2_row),
      .nw_col      (nw2_col),
      .nw_weight   (nw2_weight)
    );
  end else begin : g_no_level2
    assign rd_w2 = '0;
  end

  // ALIGNMENT AND OUTPUT
  logic [7:0]      rd_w0;
  logic [3:0][7:0] rd_w1;

  efw_align u_align (
    .clk         (clk_out),
    .clk_mem     (clk_out_mem),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .frame_start (frame_start),
    .cfg_lines   (cfg_lines),
    .w0_valid    (nw0_valid),
    .w0_row      (nw0_row),
    .w0_col      (nw0_col),
    .w0_weight   (nw0_weight),
    .w1_valid    (nw1_valid),
    .w1_row      (nw1_row),
    .w1_col      (nw1_col),
    .w1_weight   (nw1_weight),
    .pos_row     (pos_row),
    .pos_col     (pos_col),
    .rd_w0       (rd_w0),
    .rd_w1       (rd_w1)
  );

  efw_recombine #(
    .LEVELS (LEVELS)
  ) u_recombine (
    .clk           (clk_out),
    .clk_if        (clk_if),
    .rst_n         (core_rst_n),
    .ports_n       (core_ports_n),
    .frame_start   (frame_start),
    .advance       (advance),
    .cfg_lines     (cfg_lines),
    .cfg_gain0     (cfg_gain0),
    .cfg_gain1     (cfg_gain1),
    .cfg_gain2     (cfg_gain2),
    .pos_row       (pos_row),
    .pos_col       (pos_col),
    .rd_w0         (rd_w0),
    .rd_w1         (rd_w1),
    .rd_w2         (rd_w2),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .out_room      (out_room),
    .out_busy      (out_busy)
  );

  // REGISTER PORT
  efw_regs u_regs (
    .axil_clk       (s_axil_aclk),
    .axil_rst_n     (axil_rst_n),
    .axil_ports_n   (axil_ports_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .core_clk       (clk_if),
    .core_rst_n     (core_rst_n),
    .frame_start    (frame_start),
    .advance        (advance),
    .cfg_lines      (cfg_lines),
    .cfg_gain0      (cfg_gain0),
    .cfg_gain1      (cfg_gain1),
    .cfg_gain2      (cfg_gain2),
    .cfg_curve      (cfg_curve),
    .status_sticky  (status_sticky),
    .status_busy    (status_busy),
    .status_flush   (status_flush),
    .clear_toggle   (clear_toggle),
    .clear_mask     (clear_mask),
    .reload_pending (reload_pending)
  );

  // SCAN
  // Scan insertion connects the chains. Until then the outputs are tied low.
  assign scan_out = '0;

endmodule
