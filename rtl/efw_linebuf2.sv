// Level-2 line buffer and W2 store sharing one SRAM, with the W2 reader of the recombiner.
module efw_linebuf2
  import efw_pkg::*;
(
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
  output logic [2:0][31:0] col_pixels,
  input  logic             nw_valid,
  input  logic [10:0]      nw_row,
  input  logic [10:0]      nw_col,
  input  logic [7:0]       nw_weight,
  input  logic [10:0]      pos_row,
  input  logic [10:0]      pos_col,
  output logic [3:0][7:0]  rd_w2
);

  // SRAM SLOT SCHEDULE
  //
  // Every access owns a slot of the position count (slot is position_col
  // mod 8, phase is position_col mod 32), so no two requests can meet
  // whatever the depth of the units upstream.
  //
  //   slot  access                        data ready in slot
  //   0     L2 read, line 0               2
  //   1     L2 read, line 1               3
  //   2     W2 write, packed word
  //   3     L2 write, pixel pair
  //   4     W2 read, row l0 (phase 20)    6
  //   5     W2 read, row l1 (phase 21)    7
  //   6     W2 write, packed word
  //   7     free
  //
  // At peak this gives 8 L2 reads, 4 L2 writes, 1 W2 write and 2 W2 reads in
  // 32 advances. Level-2 pixels wait in a holding register for their slot.
  // An even pixel enters the work stage at the end of slot 7 and its odd
  // partner, four advances behind it, at the end of slot 3. The wait depends
  // only on the pipeline depth upstream, so the column delay is fixed.
  //
  // L2 line s sits at {2'b0s, word} and W2 row l at {1'b1, l mod 3, 1'b0, word}.
  //
  // W2 reads come after the writes. W2 row l is computed while input row
  // 4l + 10 streams in, and its last word (centre 319, from the level-2 tail
  // strobe) is written early in row 4l + 11. The first fetch of row l serves
  // output row 4l - 3 or later, at position (4l + 10, 1268) for word 0 and
  // (4l + 11, 32w - 12) for word w, about one row after that word was
  // written. The last fetch is at (4l + 17, 1236), and row l + 3 takes over
  // the slot in input row 4l + 22.

  localparam logic [1:0]  SOURCE_INPUT = 2'b10;
  localparam logic [10:0] LAST_COLUMN = 11'd319;
  localparam int          READ_AHEAD = 2;                         // select stage runs two positions ahead
  localparam int          READ_LEAD = OUT_COL_LAG - READ_AHEAD;   // column lag seen by the select stage
  localparam logic [4:0]  TURN_PHASE = 5'(READ_LEAD);            // last select before a new W2 word
  localparam logic [4:0]  FETCH_TOP_PHASE = 5'd20;
  localparam logic [4:0]  FETCH_BOTTOM_PHASE = 5'd21;
  localparam logic [5:0]  LAST_WORD = 6'(LINE_WIDTH / 32 - 1);

  function automatic logic [1:0] mod3(input logic [7:0] value);
    logic [3:0] digit_sum;
    digit_sum = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    return 2'(digit_sum % 4'd3);
  endfunction

  logic [8:0] level_lines;

  assign level_lines = cfg_lines[10:2];

  // POSITION AND SLOT
  logic        position_valid;
  logic [10:0] position_row;
  logic [10:0] position_col;
  logic [2:0]  slot;
  logic [4:0]  phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (frame_start) begin
      position_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    position_row <= pos_row;
    position_col <= pos_col;
  end

  assign slot = position_col[2:0];
  assign phase = position_col[4:0];

  // LEVEL-2 PIXEL HOLD
  logic        even_arrival;
  logic        odd_arrival;
  logic        even_take;
  logic        odd_take;
  logic        even_pending;
  logic [10:0] even_row;
  logic [10:0] even_col;
  logic [31:0] even_pixel;
  logic        odd_pending;
  logic [10:0] odd_row;
  logic [10:0] odd_col;
  logic [31:0] odd_pixel;

  assign even_arrival = pix_valid & ~frame_start & ~pix_col[0];
  assign odd_arrival = pix_valid & ~frame_start & pix_col[0];
  assign even_take = slot == 3'd7;
  assign odd_take = slot == 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_pending <= 1'b0;
      odd_pending <= 1'b0;
    end else if (frame_start) begin
      even_pending <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      even_pending <= even_arrival | (even_pending & ~even_take);
      odd_pending <= odd_arrival | (odd_pending & ~odd_take);
    end
  end

  always_ff @(posedge clk) begin
    if (even_arrival) begin
      even_row <= pix_row;
      even_col <= pix_col;
      even_pixel <= pix_data;
    end
    if (odd_arrival) begin
      odd_row <= pix_row;
      odd_col <= pix_col;
      odd_pixel <= pix_data;
    end
  end

  // WORK STAGE
  logic            work_load;
  logic [10:0]     take_row;
  logic [11:0]     rows_past;       // take_row - level height, negative inside the level
  logic [2:0][1:0] take_source;
  logic            work_valid;
  logic [10:0]     work_row;
  logic [10:0]     work_col;
  logic [31:0]     work_pixel;
  logic [2:0][1:0] work_source;
  logic            work_even;

  assign work_load = even_take | odd_take;
  assign take_row = even_take ? even_row : odd_row;
  assign rows_past = {1'b0, take_row} - {3'b0, level_lines};

  // Row clamp
  for (genvar k = 0; k < 3; k++) begin : row_clamp
    always_comb begin
      if ($signed(rows_past) >= 2 - k) begin
        take_source[k] = {1'b0, ~level_lines[0]};
      end else if (k == 2) begin
        take_source[k] = SOURCE_INPUT;
      end else if (take_row < 11'(2 - k)) begin
        take_source[k] = (take_row == 11'd0) ? SOURCE_INPUT : 2'b00;
      end else begin
        take_source[k] = {1'b0, take_row[0] ^ 1'(k % 2)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end else if (frame_start) begin
      work_valid <= 1'b0;
    end else if (even_take) begin
      work_valid <= even_pending;
    end else if (odd_take) begin
      work_valid <= odd_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (work_load) begin
      work_row <= take_row;
      work_col <= even_take ? even_col : odd_col;
      work_pixel <= even_take ? even_pixel : odd_pixel;
      work_source <= take_source;
    end
  end

  assign work_even = work_valid & ~work_col[0];

  // W2 STORE
  logic [63:0] w2_pack;             // weight of column 8k + b in bits [8b+7:8b]
  logic        w2_pending;
  logic [9:0]  w2_address;
  logic        nw_take;
  logic        word_done;

  assign nw_take = nw_valid & ~frame_start;
  assign word_done = nw_take & (nw_col[2:0] == 3'd7) & (nw_row < {2'b0, level_lines});

  for (genvar b = 0; b < 8; b++) begin : pack_byte
    always_ff @(posedge clk) begin
      if (nw_take && nw_col[2:0] == 3'(b)) begin
        w2_pack[8*b +: 8] <= nw_weight;
      end
    end
  end

  // The pack is refilled four advances after its last byte at the earliest,
  // and a W2 write slot comes every four advances, so the word is written in time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_pending <= 1'b0;
    end else if (frame_start) begin
      w2_pending <= 1'b0;
    end else begin
      w2_pending <= word_done | (w2_pending & (slot[1:0] != 2'd2));
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      w2_address <= {1'b1, mod3(nw_row[7:0]), 1'b0, nw_col[8:3]};
    end
  end

  // W2 FETCH TARGET
  // The words fetched at phases 20 and 21 are the ones that the select stage
  // starts on 28 positions later. That is word w + 1 of the same output row,
  // or word 0 of the next row after the last word.
  logic        fetch_wrap;
  logic        fetch_valid;
  logic [11:0] fetch_row;           // output row of the target, may be negative
  logic [5:0]  fetch_word;
  logic        fetch_ok;
  logic [7:0]  top_row;
  logic        top_step;
  logic [1:0]  top_slot;
  logic [1:0]  bottom_slot;
  logic [9:0]  fetch_top_address;
  logic [9:0]  fetch_bottom_address;

  assign fetch_wrap = position_col[10:5] == LAST_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= position_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row <= {1'b0, position_row} - 12'(OUT_ROW_LAG) + 12'(fetch_wrap);
    fetch_word <= fetch_wrap ? 6'd0 : position_col[10:5] + 6'd1;
  end

  assign top_row = fetch_row[9:2];
  assign top_step = (fetch_row[1:0] != 2'd0) && ({1'b0, top_row} + 9'd1 < level_lines);
  assign top_slot = mod3(top_row);

  always_comb begin
    if (top_step) begin
      bottom_slot = (top_slot == 2'd2) ? 2'd0 : top_slot + 2'd1;
    end else begin
      bottom_slot = top_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ok <= 1'b0;
    end else begin
      fetch_ok <= fetch_valid & ~fetch_row[11] & (fetch_row[10:0] < cfg_lines);
    end
  end

  always_ff @(posedge clk) begin
    fetch_top_address <= {1'b1, top_slot, 1'b0, fetch_word};
    fetch_bottom_address <= {1'b1, bottom_slot, 1'b0, fetch_word};
  end

  // SRAM REQUESTS
  logic        l2_read;
  logic        l2_write;
  logic        w2_write;
  logic        fetch_top;
  logic        fetch_bottom;
  logic        read_request;
  logic        write_request;
  logic [9:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data;

  assign l2_read = work_even & (slot[2:1] == 2'd0);
  assign l2_write = work_even & odd_pending & (slot == 3'd3) & (work_row < {2'b0, level_lines});
  assign w2_write = w2_pending & (slot[1:0] == 2'd2);
  assign fetch_top = fetch_ok & (phase == FETCH_TOP_PHASE);
  assign fetch_bottom = fetch_ok & (phase == FETCH_BOTTOM_PHASE);

  assign read_request = l2_read | fetch_top | fetch_bottom;
  assign write_request = l2_write | w2_write;
  assign write_data = slot[1:0] == 2'd2 ? w2_pack : {odd_pixel, work_pixel};

  always_comb begin
    case (slot)
      3'd0:    address = {2'b00, work_col[8:1]};
      3'd1:    address = {2'b01, work_col[8:1]};
      3'd3:    address = {1'b0, work_row[0], work_col[8:1]};
      3'd4:    address = fetch_top_address;
      3'd5:    address = fetch_bottom_address;
      default: address = w2_address;
    endcase
  end

  efw_sram u_lb2 (
    .clk_mem    (clk_mem),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read       (read_request),
    .write      (write_request),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // L2 COLUMN
  logic [63:0]      line0_word;
  logic [63:0]      line1_word;
  logic [63:0]      line1_data;
  logic [1:0][31:0] stored_pixel;
  logic             column_out;
  logic [3:0]       tail_count;     // two tail strobes, one every fourth advance

  always_ff @(posedge clk) begin
    if (work_even && slot == 3'd2) begin
      line0_word <= read_data;
    end
    if (work_even && slot == 3'd3) begin
      line1_word <= read_data;
    end
  end

  // The even pixel leaves in slot 3 while line 1 is still in the capture flops
  assign line1_data = work_col[0] ? line1_word : read_data;
  assign stored_pixel[0] = work_col[0] ? line0_word[63:32] : line0_word[31:0];
  assign stored_pixel[1] = work_col[0] ? line1_data[63:32] : line1_data[31:0];
  assign column_out = work_valid & (slot == {work_col[0], 2'b11});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      tail_count <= 4'd0;
    end else if (frame_start) begin
      col_valid <= 1'b0;
      tail_count <= 4'd0;
    end else if (column_out) begin
      col_valid <= 1'b1;
      tail_count <= (work_col == LAST_COLUMN) ? 4'd8 : 4'd0;
    end else begin
      col_valid <= tail_count[1:0] == 2'd1;
      tail_count <= (tail_count == 4'd0) ? 4'd0 : tail_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (column_out) begin
      col_row <= work_row;
      col_col <= work_col;
    end else if (tail_count[1:0] == 2'd1) begin
      col_col <= col_col + 11'd1;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : row_select
    always_ff @(posedge clk) begin
      if (column_out) begin
        col_pixels[k] <= work_source[k][1] ? work_pixel : stored_pixel[work_source[k][0]];
      end
    end
  end

  // W2 WORDS
  logic        top_issued;
  logic        top_captured;
  logic        bottom_issued;
  logic        bottom_captured;
  logic [63:0] next_top;
  logic [63:0] next_bottom;
  logic [63:0] current_top;
  logic [63:0] current_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_issued <= 1'b0;
      top_captured <= 1'b0;
      bottom_issued <= 1'b0;
      bottom_captured <= 1'b0;
    end else begin
      top_issued <= fetch_top;
      top_captured <= top_issued;
      bottom_issued <= fetch_bottom;
      bottom_captured <= bottom_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (top_captured) begin
      next_top <= read_data;
    end
    if (bottom_captured) begin
      next_bottom <= read_data;
    end
    if (phase == TURN_PHASE) begin
      current_top <= next_top;
      current_bottom <= next_bottom;
    end
  end

  // W2 SELECT
  // The select stage holds position P - 2 for the output pixel of position P.
  logic [4:0] lane;                 // output column mod 32
  logic       lane_last_word;
  logic       target_started;
  logic       target_ended;
  logic       select_ok;
  logic [2:0] select_first;
  logic [2:0] select_second;
  logic       select_next;

  assign lane = position_col[4:0] - 5'(READ_LEAD);
  assign lane_last_word = (position_col >= 11'(LINE_WIDTH - 32 + READ_LEAD)) || (position_col < 11'(READ_LEAD));
  assign target_started = (position_row > 11'(OUT_ROW_LAG)) || (position_row == 11'(OUT_ROW_LAG) && position_col >= 11'(READ_LEAD));
  assign target_ended = (position_row > cfg_lines + 11'(OUT_ROW_LAG)) || (position_row == cfg_lines + 11'(OUT_ROW_LAG) && position_col >= 11'(READ_LEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_ok <= 1'b0;
    end else begin
      select_ok <= position_valid & ~frame_start & target_started & ~target_ended;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= lane[4:2];
    if (lane[1:0] == 2'd0) begin
      select_second <= lane[4:2];
      select_next <= 1'b0;
    end else if (lane[4:2] != 3'd7) begin
      select_second <= lane[4:2] + 3'd1;
      select_next <= 1'b0;
    end else if (lane_last_word) begin
      select_second <= 3'd7;
      select_next <= 1'b0;
    end else begin
      select_second <= 3'd0;
      select_next <= 1'b1;
    end
  end

  // W2 OUTPUT
  always_ff @(posedge clk) begin
    if (select_ok && !frame_start) begin
      rd_w2[0] <= current_top[8*select_first +: 8];
      rd_w2[1] <= select_next ? next_top[7:0] : current_top[8*select_second +: 8];
      rd_w2[2] <= current_bottom[8*select_first +: 8];
      rd_w2[3] <= select_next ? next_bottom[7:0] : current_bottom[8*select_second +: 8];
    end
  end

endmodule
