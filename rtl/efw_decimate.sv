// Binomial 5x5 filter of a column stream, kept at even rows and columns.
module efw_decimate #(
  parameter int WIDTH = 1280                    // width of the input level
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic             col_valid,
  input  logic [10:0]      col_row,
  input  logic [10:0]      col_col,
  input  logic [4:0][31:0] col_pixels,
  output logic             pix_valid,
  output logic [10:0]      pix_row,
  output logic [10:0]      pix_col,
  output logic [31:0]      pix_data
);

  // STROBE DECODE
  logic        tail_due;                        // last strobe brought column WIDTH - 1
  logic [10:0] last_row;
  logic        tail_strobe;
  logic        close_row;
  logic [10:0] source_row;
  logic [10:0] centre_row;
  logic [9:0]  output_row;
  logic [9:0]  output_col;
  logic [10:0] centre_col;
  logic        emit;

  // A row without tail strobes is closed by the first strobe of the next row,
  // which then carries the centre WIDTH - 2 of the row before.
  assign tail_strobe = col_col >= 11'(WIDTH);
  assign close_row = col_col == 11'd0 && tail_due;
  assign source_row = close_row ? last_row : col_row;
  assign centre_row = source_row - 11'd2;
  assign centre_col = close_row ? 11'(WIDTH - 2) : col_col - 11'd2;
  assign output_row = centre_row[10:1];
  assign output_col = centre_col[10:1];
  assign emit = (close_row || col_col >= 11'd2) && source_row >= 11'd2 && !centre_row[0] && !centre_col[0];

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
  logic        stage_valid;
  logic        stage_emit;
  logic        stage_replicate;                 // right tap repeats the last column
  logic        stage_load;                      // first column of a row fills the window
  logic [9:0]  stage_row;
  logic [9:0]  stage_col;

  // A strobe that comes with frame_start belongs to the old frame and is
  // dropped with the rest of its work.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      pix_valid <= 1'b0;
    end else if (frame_start) begin
      stage_valid <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      stage_valid <= col_valid;
      pix_valid <= stage_valid && stage_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      stage_emit <= emit;
      stage_replicate <= tail_strobe || close_row;
      stage_load <= col_col == 11'd0;
      stage_row <= output_row;
      stage_col <= output_col;
    end
    if (stage_valid && stage_emit) begin
      pix_row <= {1'b0, stage_row};
      pix_col <= {1'b0, stage_col};
    end
  end

  // CHANNEL FILTERS
  for (genvar channel = 0; channel < 4; channel++) begin : channel_filter
    localparam int BITS = channel < 2 ? 10 : 6;
    localparam int LSB = channel == 0 ? 22 : channel == 1 ? 12 : channel == 2 ? 6 : 0;

    logic [BITS+3:0] tap [5];
    logic [BITS+3:0] column_sum;
    logic [3:0][BITS+3:0] window;               // column sums, oldest first
    logic [BITS+3:0] right_sum;
    logic [BITS+7:0] column [5];
    logic [BITS-1:0] rounded;

    for (genvar row = 0; row < 5; row++) begin : row_tap
      assign tap[row] = (BITS + 4)'(col_pixels[row][LSB +: BITS]);
    end

    // Vertical pass
    always_ff @(posedge clk) begin
      if (col_valid) begin
        column_sum <= tap[0] + (tap[1] << 2) + (tap[2] << 2) + (tap[2] << 1) + (tap[3] << 2) + tap[4];
      end
    end

    // Horizontal pass
    assign right_sum = stage_replicate ? window[3] : column_sum;
    assign column[0] = (BITS + 8)'(window[0]);
    assign column[1] = (BITS + 8)'(window[1]);
    assign column[2] = (BITS + 8)'(window[2]);
    assign column[3] = (BITS + 8)'(window[3]);
    assign column[4] = (BITS + 8)'(right_sum);
    assign rounded = BITS'((column[0] + (column[1] << 2) + (column[2] << 2) + (column[2] << 1) + (column[3] << 2) + column[4] + (BITS + 8)'(128)) >> 8);

    always_ff @(posedge clk) begin
      if (stage_valid) begin
        if (stage_load) begin
          window <= {4{column_sum}};
        end else begin
          window <= {right_sum, window[3:1]};
        end
      end
      if (stage_valid && stage_emit) begin
        pix_data[LSB +: BITS] <= rounded;
      end
    end
  end

endmodule
