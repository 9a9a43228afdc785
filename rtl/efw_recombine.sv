// Recombiner that upsamples the coarse weights, blends the levels and queues the output beats.
module efw_recombine
  import efw_pkg::*;
#(
  parameter int LEVELS = 3
) (
  input  logic              clk,
  input  logic              clk_if,
  input  logic              rst_n,
  input  logic              ports_n,
  input  logic              frame_start,
  input  logic              advance,
  input  logic [10:0]       cfg_lines,
  input  logic [7:0]        cfg_gain0,
  input  logic [7:0]        cfg_gain1,
  input  logic [7:0]        cfg_gain2,
  input  logic [10:0]       pos_row,
  input  logic [10:0]       pos_col,
  input  logic [7:0]        rd_w0,
  input  logic [3:0][7:0]   rd_w1,
  input  logic [3:0][7:0]   rd_w2,
  output logic [15:0]       m_axis_tdata,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic              m_axis_tlast,
  output logic              m_axis_tuser,
  output logic              out_room,
  output logic              out_busy
);

  localparam int  STAGES = 7;
  localparam int  DEPTH  = 8;
  localparam bit  LEVEL2 = (LEVELS > 2);

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] user;      // output pixel (0, 0)
  logic [STAGES-1:0] last;      // output column 1279

  // STAGE 0: OUTPUT POSITION
  logic [10:0] row_base;
  logic        in_range;
  logic [1:0]  x_phase0;
  logic [1:0]  y_phase0;

  assign row_base = (pos_col[10:4] == 7'd0) ? pos_row - 11'd1 : pos_row;
  assign in_range = (row_base >= 11'(OUT_ROW_LAG)) && (row_base < cfg_lines + 11'(OUT_ROW_LAG));

  always_ff @(posedge clk) begin
    if (in_range) begin
      x_phase0 <= pos_col[1:0];
      y_phase0 <= row_base[1:0] - 2'(OUT_ROW_LAG);
    end
  end

  // STAGE 1: HORIZONTAL PHASES
  logic [7:0] w0_1;
  logic [1:0] y_phase1;
  logic [8:0] u1_top;
  logic [8:0] u1_bottom;
  logic [9:0] u2_top;
  logic [9:0] u2_bottom;

  // (4 - p) left + p right as three terms, so one carry-save add covers every phase.
  function automatic logic [9:0] blend4(input logic [7:0] left, input logic [7:0] right,
                                        input logic [1:0] p);
    logic [9:0] term_a;
    logic [9:0] term_b;
    logic [9:0] term_c;
    case (p)
      2'd0: begin
        term_a = {left, 2'b00};
        term_b = '0;
        term_c = '0;
      end
      2'd1: begin
        term_a = {1'b0, left, 1'b0};
        term_b = 10'(left);
        term_c = 10'(right);
      end
      2'd2: begin
        term_a = '0;
        term_b = {1'b0, left, 1'b0};
        term_c = {1'b0, right, 1'b0};
      end
      default: begin
        term_a = {1'b0, right, 1'b0};
        term_b = 10'(left);
        term_c = 10'(right);
      end
    endcase
    return term_a + term_b + term_c;
  endfunction

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      w0_1 <= rd_w0;
      y_phase1 <= y_phase0;
      u1_top <= x_phase0[0] ? 9'(rd_w1[0]) + 9'(rd_w1[1]) : {rd_w1[0], 1'b0};
      u1_bottom <= x_phase0[0] ? 9'(rd_w1[2]) + 9'(rd_w1[3]) : {rd_w1[2], 1'b0};
      u2_top <= blend4(rd_w2[0], rd_w2[1], x_phase0);
      u2_bottom <= blend4(rd_w2[2], rd_w2[3], x_phase0);
    end
  end

  // STAGE 2: VERTICAL PHASES
  logic [7:0]  w0_2;
  logic [7:0]  u1_2;
  logic [7:0]  u2_2;
  logic [10:0] u1_sum;
  logic [13:0] u2_sum;

  // Same three-term form on the 10-bit row sums, with the rounding constant added.
  function automatic logic [13:0] blend4_rows(input logic [9:0] upper, input logic [9:0] lower,
                                              input logic [1:0] p);
    logic [11:0] term_a;
    logic [11:0] term_b;
    logic [11:0] term_c;
    case (p)
      2'd0: begin
        term_a = {upper, 2'b00};
        term_b = '0;
        term_c = '0;
      end
      2'd1: begin
        term_a = {1'b0, upper, 1'b0};
        term_b = 12'(upper);
        term_c = 12'(lower);
      end
      2'd2: begin
        term_a = '0;
        term_b = {1'b0, upper, 1'b0};
        term_c = {1'b0, lower, 1'b0};
      end
      default: begin
        term_a = {1'b0, lower, 1'b0};
        term_b = 12'(upper);
        term_c = 12'(lower);
      end
    endcase
    return 14'(term_a) + 14'(term_b) + 14'(term_c) + 14'd8;
  endfunction

  assign u1_sum = (y_phase1[0] ? 11'(u1_top) + 11'(u1_bottom) : {1'b0, u1_top, 1'b0}) + 11'd2;
  assign u2_sum = blend4_rows(u2_top, u2_bottom, y_phase1);

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      w0_2 <= w0_1;
      u1_2 <= u1_sum[9:2];
      u2_2 <= LEVEL2 ? u2_sum[11:4] : 8'd0;
    end
  end

  // STAGE 3: PARTIAL PRODUCTS
  logic [2:0][11:0] product_low;
  logic [2:0][11:0] product_high;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      product_low[0] <= w0_2[3:0] * cfg_gain0;
      product_high[0] <= w0_2[7:4] * cfg_gain0;
      product_low[1] <= u1_2[3:0] * cfg_gain1;
      product_high[1] <= u1_2[7:4] * cfg_gain1;
      product_low[2] <= u2_2[3:0] * cfg_gain2;
      product_high[2] <= u2_2[7:4] * cfg_gain2;
    end
  end

  // STAGE 4: PRODUCTS
  logic [2:0][15:0] product;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      for (int level = 0; level < 3; level++)
        product[level] <= 16'(product_low[level]) + {product_high[level], 4'b0000};
    end
  end

  // STAGE 5: PAIR SUMS
  logic [16:0] sum_fine;
  logic [16:0] sum_coarse;

  always_ff @(posedge clk) begin
    if (valid[4])
      sum_fine <= 17'(product[0]) + 17'(product[1]);
  end

  // Without the second level the coarse sum is the rounding term alone, so it is no register.
  if (LEVEL2) begin : g_coarse
    always_ff @(posedge clk) begin
      if (valid[4])
        sum_coarse <= 17'(product[2]) + 17'd32;
    end
  end else begin : g_no_coarse
    assign sum_coarse = 17'd32;
  end

  // STAGE 6: TOTAL AND CLAMP
  logic [17:0] total;
  logic [9:0]  weight;

  assign total = 18'(sum_fine) + 18'(sum_coarse);

  always_ff @(posedge clk) begin
    if (valid[5])
      weight <= (total[17:16] != 2'b00) ? 10'd1023 : total[15:6];
  end

  // STAGE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (frame_start)
      valid <= '0;
    else
      valid <= {valid[STAGES-2:0], in_range};
  end

  always_ff @(posedge clk) begin
    if (in_range) begin
      user[0] <= (pos_row == 11'(OUT_ROW_LAG)) && (pos_col == 11'(OUT_COL_LAG));
      last[0] <= (pos_col == 11'(OUT_COL_LAG - 1));
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (valid[stage-1]) begin
        user[stage] <= user[stage-1];
        last[stage] <= last[stage-1];
      end
    end
  end

  // OUTPUT FIFO
  // A beat is pushed at the first interface edge after the advance edge that produced it.
  // fresh marks that an advance edge has passed since the previous interface edge.
  typedef struct packed {
    logic       user;
    logic       last;
    logic [9:0] data;
  } beat_t;

  beat_t [DEPTH-1:0] entry;
  beat_t             beat_in;
  logic [3:0]        count;
  logic [3:0]        count_kept;
  logic              head_valid;
  logic              fresh;
  logic              push;
  logic              pop;
  logic              waiting;

  assign beat_in = {user[STAGES-1], last[STAGES-1], weight};
  assign waiting = fresh && valid[STAGES-1];
  assign push = waiting;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign count_kept = count - 4'(pop);

  always_ff @(posedge clk_if or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      fresh <= advance;
      count <= count_kept + 4'(push);
      head_valid <= (count_kept + 4'(push)) != 4'd0;
    end
  end

  // Shift register with the head in entry 0, so the port is driven straight from flops.
  always_ff @(posedge clk_if) begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      if (pop && (4'(index + 1) < count))
        entry[index] <= entry[index + 1];
      else if (push && (4'(index) == count_kept))
        entry[index] <= beat_in;
    end
    if (push && (count_kept == 4'(DEPTH - 1)))
      entry[DEPTH-1] <= beat_in;
  end

  // Room for the next advance counts the beats that can still arrive before it: the one waiting
  // now and the one of an advance in this cycle, because advance acts one cycle late.
  assign out_room = (5'(count) + 5'(waiting) + 5'(advance)) < 5'(DEPTH);
  assign out_busy = waiting || head_valid;

  assign m_axis_tvalid = head_valid && ports_n;
  assign m_axis_tdata = {6'd0, entry[0].data};
  // The entries have no reset, so the flags are qualified to be known from reset on.
  assign m_axis_tlast = entry[0].last && head_valid;
  assign m_axis_tuser = entry[0].user && head_valid;

  // CHECKS
  always_ff @(posedge clk_if)
    assert (!(push && !pop && (count == 4'(DEPTH))));

endmodule
