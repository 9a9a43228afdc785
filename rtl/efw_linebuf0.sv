// Level-0 line buffer holding four input lines and forming a 5-row column per position.
module efw_linebuf0
  import efw_pkg::*;
(
  input  logic             clk,
  input  logic             clk_mem,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             frame_start,
  input  logic [10:0]      cfg_lines,
  input  logic [10:0]      pos_row,
  input  logic [10:0]      pos_col,
  input  logic [31:0]      pos_pixel,
  input  logic             pos_in_image,
  output logic             col_valid,
  output logic [10:0]      col_row,
  output logic [10:0]      col_col,
  output logic [4:0][31:0] col_pixels
);

  // Bit 2 of a row source selects the input pixel, bits 1:0 an SRAM
  localparam logic [2:0] SOURCE_INPUT = 3'b100;

  // REQUEST STAGE
  logic            request_valid;
  logic [10:0]     request_row;
  logic [10:0]     request_col;
  logic [31:0]     request_pixel;
  logic            request_in_image;
  logic            request_last;
  logic [11:0]     rows_past;       // request_row - H, negative inside the image
  logic [1:0]      last_sram;
  logic [4:0][2:0] request_source;
  logic [31:0]     even_pixel;
  logic            read_request;
  logic [3:0]      write_request;
  logic [63:0]     write_data;

  // A frame runs from frame_start to the last flush position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= frame_start | (request_valid & ~request_last);
    end
  end

  always_ff @(posedge clk) begin
    request_row <= pos_row;
    request_col <= pos_col;
    request_pixel <= pos_pixel;
    request_in_image <= pos_in_image;
  end

  assign request_last = (request_row == cfg_lines + 11'(FLUSH_ROWS - 1)) && (request_col == 11'(LINE_WIDTH - 1));

  // Row clamp
  assign rows_past = {1'b0, request_row} - {1'b0, cfg_lines};
  assign last_sram = cfg_lines[1:0] - 2'd1;

  for (genvar k = 0; k < 5; k++) begin : row_clamp
    always_comb begin
      if ($signed(rows_past) >= 4 - k) begin
        request_source[k] = {1'b0, last_sram};
      end else if (k == 4) begin
        request_source[k] = SOURCE_INPUT;
      end else if (request_row < 11'(4 - k)) begin
        request_source[k] = (request_row == 11'd0) ? SOURCE_INPUT : 3'b000;
      end else begin
        request_source[k] = {1'b0, request_row[1:0] + 2'(k)};
      end
    end
  end

  // SRAM requests
  // Row r lives in SRAM r mod 4. The odd column writes its pair over row R - 4,
  // which the even column before it has just read.
  always_ff @(posedge clk) begin
    if (!request_col[0]) begin
      even_pixel <= request_pixel;
    end
  end

  assign read_request = request_valid & ~request_col[0];
  assign write_data = {request_pixel, even_pixel};

  for (genvar s = 0; s < 4; s++) begin : write_select
    assign write_request[s] = request_valid & request_col[0] & request_in_image & (request_row[1:0] == 2'(s));
  end

  // MEMORIES
  logic [3:0][63:0] read_data;

  efw_sram u_lb0_0 (
    .clk_mem    (clk_mem),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_request),
    .write      (write_request[0]),
    .address    (request_col[10:1]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  efw_sram u_lb0_1 (
    .clk_mem    (clk_mem),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_request),
    .write      (write_request[1]),
    .address    (request_col[10:1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  efw_sram u_lb0_2 (
    .clk_mem    (clk_mem),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_request),
    .write      (write_request[2]),
    .address    (request_col[10:1]),
    .write_data (write_data),
    .read_data  (read_data[2])
  );

  efw_sram u_lb0_3 (
    .clk_mem    (clk_mem),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_request),
    .write      (write_request[3]),
    .address    (request_col[10:1]),
    .write_data (write_data),
    .read_data  (read_data[3])
  );

  // ACCESS STAGE
  logic            access_valid;
  logic [10:0]     access_row;
  logic [10:0]     access_col;
  logic [31:0]     access_pixel;
  logic [4:0][2:0] access_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    access_row <= request_row;
    access_col <= request_col;
    access_pixel <= request_pixel;
    access_source <= request_source;
  end

  // CAPTURE STAGE
  logic             capture_valid;
  logic [10:0]      capture_row;
  logic [10:0]      capture_col;
  logic [31:0]      capture_pixel;
  logic [4:0][2:0]  capture_source;
  logic [3:0][31:0] stored_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= access_valid & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    capture_row <= access_row;
    capture_col <= access_col;
    capture_pixel <= access_pixel;
    capture_source <= access_source;
  end

  // Read data is valid in this stage for the even column and still held for the odd one
  for (genvar s = 0; s < 4; s++) begin : half_select
    assign stored_pixel[s] = capture_col[0] ? read_data[s][63:32] : read_data[s][31:0];
  end

  // COLUMN OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= capture_valid & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    col_row <= capture_row;
    col_col <= capture_col;
  end

  for (genvar k = 0; k < 5; k++) begin : row_select
    always_ff @(posedge clk) begin
      col_pixels[k] <= capture_source[k][2] ? capture_pixel : stored_pixel[capture_source[k][1:0]];
    end
  end

endmodule
