// Contrast, saturation and well-exposedness weights of both exposures.
module efw_weight #(
  parameter int WIDTH = 1280                    // width of the level
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic [511:0]     cfg_curve,
  input  logic             col_valid,
  input  logic [10:0]      col_row,
  input  logic [10:0]      col_col,
  input  logic [2:0][31:0] col_pixels,
  output logic             wt_valid,
  output logic [10:0]      wt_row,
  output logic [10:0]      wt_col,
  output logic [21:0]      wt_long,
  output logic [21:0]      wt_short
);

  localparam int STAGES = 4;                    // register stages ahead of the outputs

  // STROBE DECODE
  logic        tail_due;                        // last strobe brought column WIDTH - 1
  logic [10:0] last_row;
  logic        tail_strobe;
  logic        close_row;
  logic [10:0] source_row;
  logic [10:0] centre_col;
  logic        emit;

  // A row without tail strobes is closed by the first strobe of the next row,
  // which then carries the centre WIDTH - 1 of the row before.
  assign tail_strobe = col_col >= 11'(WIDTH);
  assign close_row = col_col == 11'd0 && tail_due;
  assign source_row = close_row ? last_row : col_row;
  assign centre_col = close_row ? 11'(WIDTH - 1) : col_col - 11'd1;
  assign emit = (close_row || (col_col != 11'd0 && col_col <= 11'(WIDTH))) && source_row != 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_due <= 1'b0;
    end else if (frame_start) begin
      tail_due <= 1'b0;
    end else if (col_valid) begin
      tail_due <= col_col == 11'(WIDTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      last_row <= col_row;
    end
  end

  // CONTROL PIPELINE
  logic [STAGES:1]    valid;
  logic               stage1_emit;
  logic               stage1_replicate;         // right tap repeats the last column
  logic               stage1_load;              // first column of a row fills the window
  logic [STAGES:1][10:0] row;
  logic [STAGES:1][10:0] col;

  // A strobe that comes with frame_start belongs to the old frame and is
  // dropped with the rest of its work.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      wt_valid <= 1'b0;
    end else if (frame_start) begin
      valid <= '0;
      wt_valid <= 1'b0;
    end else begin
      valid <= {valid[STAGES-1:2], valid[1] && stage1_emit, col_valid};
      wt_valid <= valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      stage1_emit <= emit;
      stage1_replicate <= tail_strobe || close_row;
      stage1_load <= col_col == 11'd0;
      row[1] <= source_row - 11'd1;
      col[1] <= centre_col;
    end
    if (valid[1] && stage1_emit) begin
      row[2] <= row[1];
      col[2] <= col[1];
    end
    for (int stage = 3; stage <= STAGES; stage++) begin
      if (valid[stage-1]) begin
        row[stage] <= row[stage-1];
        col[stage] <= col[stage-1];
      end
    end
    if (valid[STAGES]) begin
      wt_row <= row[STAGES];
      wt_col <= col[STAGES];
    end
  end

  // CURVE TABLES
  // Points are split into even and odd tables. A segment always joins one
  // point of each, so every lookup is 32:1 and needs no index increment.
  logic [31:0][7:0] even_point;
  logic [31:0][7:0] odd_point;

  for (genvar index = 0; index < 32; index++) begin : curve_table
    assign even_point[index] = cfg_curve[16 * index +: 8];
    assign odd_point[index] = cfg_curve[16 * index + 8 +: 8];
  end

  // EXPOSURES
  logic [1:0][21:0] weight;

  assign wt_long = weight[0];
  assign wt_short = weight[1];

  for (genvar exposure = 0; exposure < 2; exposure++) begin : exposure_weight
    localparam int LUMA_LSB = exposure == 0 ? 22 : 12;
    localparam int SAT_LSB = exposure == 0 ? 6 : 0;

    logic [9:0]  new_luma;
    logic [10:0] new_ends;                      // rows above and below
    logic [5:0]  new_sat;
    logic [9:0]  left_luma;
    logic [9:0]  centre_luma;
    logic [10:0] centre_ends;
    logic [5:0]  centre_sat;
    logic [9:0]  right_luma;
    logic [11:0] neighbours;
    logic [9:0]  luma;
    logic [5:0]  sat;
    logic [4:0]  even_index;                    // point index (k + 1) / 2, wraps at k = 63
    logic [12:0] plus_lap;                      // 4 Y minus the neighbours, signed
    logic [11:0] minus_lap;
    logic [9:0]  lap_quarter;
    logic [7:0]  even_value;
    logic [7:0]  odd_value;
    logic [7:0]  contrast_index;                // C - 1
    logic [7:0]  point;
    logic [7:0]  next_point;
    logic [3:0]  fraction;
    logic [5:0]  sat_delay;
    logic [7:0]  exposedness;
    logic [14:0] contrast_saturation;

    // Column capture
    always_ff @(posedge clk) begin
      if (col_valid) begin
        new_luma <= col_pixels[1][LUMA_LSB +: 10];
        new_ends <= 11'(col_pixels[0][LUMA_LSB +: 10]) + 11'(col_pixels[2][LUMA_LSB +: 10]);
        new_sat <= col_pixels[1][SAT_LSB +: 6];
      end
    end

    // Window and neighbour sum
    assign right_luma = stage1_replicate ? centre_luma : new_luma;

    always_ff @(posedge clk) begin
      if (valid[1]) begin
        if (stage1_load) begin
          left_luma <= new_luma;
          centre_luma <= new_luma;
          centre_ends <= new_ends;
          centre_sat <= new_sat;
        end else begin
          left_luma <= centre_luma;
          if (!stage1_replicate) begin
            centre_luma <= new_luma;
            centre_ends <= new_ends;
            centre_sat <= new_sat;
          end
        end
      end
      if (valid[1] && stage1_emit) begin
        neighbours <= 12'(centre_ends) + 12'(left_luma) + 12'(right_luma);
        luma <= centre_luma;
        sat <= centre_sat;
        even_index <= centre_luma[9:5] + 5'(centre_luma[4]);
      end
    end

    // Laplacian magnitude and curve lookup
    assign plus_lap = {1'b0, luma, 2'b00} - 13'(neighbours);
    assign minus_lap = neighbours - {luma, 2'b00};
    assign lap_quarter = plus_lap[12] ? minus_lap[11:2] : plus_lap[11:2];
    assign even_value = even_point[even_index];
    assign odd_value = odd_point[luma[9:5]];

    always_ff @(posedge clk) begin
      if (valid[2]) begin
        contrast_index <= lap_quarter[9:8] != 2'b00 ? 8'd255 : lap_quarter[7:0];
        point <= luma[4] ? odd_value : even_value;
        next_point <= luma[4] && luma[9:5] != 5'd31 ? even_value : odd_value;
        fraction <= luma[3:0];
        sat_delay <= sat;
      end
    end

    // Factors
    always_ff @(posedge clk) begin
      if (valid[3]) begin
        exposedness <= 8'((12'(5'd16 - 5'(fraction)) * 12'(point) + 12'(fraction) * 12'(next_point) + 12'd8) >> 4);
        contrast_saturation <= 15'(contrast_index) * 15'(sat_delay) + 15'(contrast_index) + 15'(sat_delay) + 15'd1;
      end
    end

    // Weight product
    always_ff @(posedge clk) begin
      if (valid[4]) begin
        weight[exposure] <= 22'(contrast_saturation) * 22'(exposedness);
      end
    end
  end

endmodule
