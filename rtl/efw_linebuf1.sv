// Level-1 line buffer holding four lines in two SRAMs and forming a 5-row column per pixel.
module efw_linebuf1 (
  input  logic             clk,
  input  logic             clk_mem,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             frame_start,
  input  logic [10:0]      cfg_lines,
  input  logic             pix_valid,
  input  logic [10:0]      pix_row,
  input  logic [10:0]      pix_col,
  input  logic [31:0]      pix_data,
  output logic             col_valid,
  output logic [10:0]      col_row,
  output logic [10:0]      col_col,
  output logic [4:0][31:0] col_pixels
);

  // Row r is kept in slot r mod 4, which is SRAM u_lb1_<slot[0]> at
  // addresses {slot[1], word}. An even pixel reads line 0 of both SRAMs and
  // then line 1, and the odd pixel writes the pair over the oldest row, which
  // those reads have already fetched. Pixels come at most one per two
  // advances, so the three accesses of a word never meet.

  localparam logic [2:0]  SOURCE_INPUT = 3'b100;
  localparam logic [10:0] LAST_COLUMN = 11'd639;

  logic [10:0] level_lines;
  logic [1:0]  last_slot;

  assign level_lines = {1'b0, cfg_lines[10:1]};
  assign last_slot = level_lines[1:0] - 2'd1;

  // FIRST READ STAGE
  logic            first_valid;
  logic [10:0]     first_row;
  logic [10:0]     first_col;
  logic [31:0]     first_pixel;
  logic [11:0]     rows_past;       // first_row - level height, negative inside the level
  logic [4:0][2:0] first_source;
  logic [31:0]     even_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= pix_valid & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    first_row <= pix_row;
    first_col <= pix_col;
    first_pixel <= pix_data;
  end

  always_ff @(posedge clk) begin
    if (first_valid && !first_col[0]) begin
      even_pixel <= first_pixel;
    end
  end

  // Row clamp
  assign rows_past = {1'b0, first_row} - {1'b0, level_lines};

  for (genvar k = 0; k < 5; k++) begin : row_clamp
    always_comb begin
      if ($signed(rows_past) >= 4 - k) begin
        first_source[k] = {1'b0, last_slot};
      end else if (k == 4) begin
        first_source[k] = SOURCE_INPUT;
      end else if (first_row < 11'(4 - k)) begin
        first_source[k] = (first_row == 11'd0) ? SOURCE_INPUT : 3'b000;
      end else begin
        first_source[k] = {1'b0, first_row[1:0] + 2'(k)};
      end
    end
  end

  // SECOND READ STAGE
  logic            second_valid;
  logic [10:0]     second_row;
  logic [10:0]     second_col;
  logic [31:0]     second_pixel;
  logic [4:0][2:0] second_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    second_row <= first_row;
    second_col <= first_col;
    second_pixel <= first_pixel;
    second_source <= first_source;
  end

  // SRAM REQUESTS
  logic             first_read;
  logic             second_read;
  logic             write_pair;
  logic [1:0]       read_request;
  logic [1:0]       write_request;
  logic [9:0]       address;
  logic [63:0]      write_data;
  logic [1:0][63:0] read_data;

  assign first_read = first_valid & ~first_col[0];
  assign second_read = second_valid & ~second_col[0];
  assign write_pair = first_valid & first_col[0] & (first_row < level_lines);

  assign read_request = {2{first_read | second_read}};
  assign write_request[0] = write_pair & ~first_row[0];
  assign write_request[1] = write_pair & first_row[0];
  assign write_data = {first_pixel, even_pixel};

  always_comb begin
    if (second_read) begin
      address = {1'b1, second_col[9:1]};
    end else if (first_read) begin
      address = {1'b0, first_col[9:1]};
    end else begin
      address = {first_row[1], first_col[9:1]};
    end
  end

  // MEMORIES
  efw_sram u_lb1_0 (
    .clk_mem    (clk_mem),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_request[0]),
    .write      (write_request[0]),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  efw_sram u_lb1_1 (
    .clk_mem    (clk_mem),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_request[1]),
    .write      (write_request[1]),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  // HOLD STAGE
  logic             hold_valid;
  logic [10:0]      hold_row;
  logic [10:0]      hold_col;
  logic [31:0]      hold_pixel;
  logic [4:0][2:0]  hold_source;
  logic [1:0][63:0] line0_word;     // line 0 of both SRAMs for the current pixel pair

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= second_valid & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    hold_row <= second_row;
    hold_col <= second_col;
    hold_pixel <= second_pixel;
    hold_source <= second_source;
  end

  always_ff @(posedge clk) begin
    if (hold_valid && !hold_col[0]) begin
      line0_word <= read_data;
    end
  end

  // SELECT STAGE
  logic             select_valid;
  logic [10:0]      select_row;
  logic [10:0]      select_col;
  logic [31:0]      select_pixel;
  logic [4:0][2:0]  select_source;
  logic [3:0][31:0] stored_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= hold_valid & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    select_row <= hold_row;
    select_col <= hold_col;
    select_pixel <= hold_pixel;
    select_source <= hold_source;
  end

  // Line 1 stays in the capture flops until the next even pixel reads again
  for (genvar s = 0; s < 4; s++) begin : half_select
    logic [63:0] word;
    assign word = (s >= 2) ? read_data[s % 2] : line0_word[s % 2];
    assign stored_pixel[s] = select_col[0] ? word[63:32] : word[31:0];
  end

  // COLUMN OUTPUT
  logic       row_done;
  logic [2:0] tail_count;           // two tail strobes, one every second advance

  assign row_done = select_valid & (select_col == LAST_COLUMN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      tail_count <= 3'd0;
    end else if (frame_start) begin
      col_valid <= 1'b0;
      tail_count <= 3'd0;
    end else if (select_valid) begin
      col_valid <= 1'b1;
      tail_count <= row_done ? 3'd4 : 3'd0;
    end else begin
      col_valid <= tail_count[0];
      tail_count <= (tail_count == 3'd0) ? 3'd0 : tail_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      col_row <= select_row;
      col_col <= select_col;
    end else if (tail_count[0]) begin
      col_col <= col_col + 11'd1;
    end
  end

  for (genvar k = 0; k < 5; k++) begin : row_select
    always_ff @(posedge clk) begin
      if (select_valid) begin
        col_pixels[k] <= select_source[k][2] ? select_pixel : stored_pixel[select_source[k][1:0]];
      end
    end
  end

endmodule
