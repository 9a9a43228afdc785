// Alignment buffer that holds level-0 and level-1 weights until the coarse levels catch up.
module efw_align
  import efw_pkg::*;
(
  input  logic              clk,
  input  logic              clk_mem,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              frame_start,
  input  logic [10:0]       cfg_lines,
  input  logic              w0_valid,
  input  logic [10:0]       w0_row,
  input  logic [10:0]       w0_col,
  input  logic [7:0]        w0_weight,
  input  logic              w1_valid,
  input  logic [10:0]       w1_row,
  input  logic [10:0]       w1_col,
  input  logic [7:0]        w1_weight,
  input  logic [10:0]       pos_row,
  input  logic [10:0]       pos_col,
  output logic [7:0]        rd_w0,
  output logic [3:0][7:0]   rd_w1
);

  localparam int W1_LINES = 6;
  localparam int W0_WORDS = LINE_WIDTH / 8;
  localparam int W1_WORDS = LINE_WIDTH / 16;
  localparam int W1_BASE  = 5 * W0_WORDS;
  localparam int W1_TOP   = 768;           // W1 slots lie in the top quarter of each SRAM

  localparam logic [1:0] W1_QUARTER = 2'(W1_TOP / 256);

  // Access phases by pos_col[3:0]. A read lands in its register three advances after its phase.
  localparam logic [3:0] PHASE_W0_WRITE_A = 4'd0;
  localparam logic [3:0] PHASE_W1_WRITE   = 4'd2;
  localparam logic [3:0] PHASE_W0_READ_A  = 4'd4;
  localparam logic [3:0] PHASE_W1_READ_0  = 4'd6;
  localparam logic [3:0] PHASE_W0_WRITE_B = 4'd8;
  localparam logic [3:0] PHASE_HOLD       = 4'd9;
  localparam logic [3:0] PHASE_W1_READ_1  = 4'd10;
  localparam logic [3:0] PHASE_W0_READ_B  = 4'd14;

  typedef enum logic [1:0] {
    READ_W0_A,
    READ_W0_B,
    READ_W1_0,
    READ_W1_1
  } read_kind_t;

  typedef struct packed {
    logic [1:0] sram;
    logic [9:0] base;
  } place_t;

  // SLOT MAPPING
  // W0 line slot s starts at word 160 (s div 3) of SRAM s mod 3, W1 slot t at word 800 + 80 (t div 3).
  function automatic place_t w0_place(input logic [3:0] slot);
    place_t place;
    place.sram = 2'(slot % 4'd3);
    place.base = 10'(W0_WORDS) * 10'(slot / 4'd3);
    return place;
  endfunction

  function automatic place_t w1_place(input logic [2:0] slot);
    place_t place;
    place.sram = 2'(slot % 3'd3);
    place.base = 10'(W1_BASE) + 10'(W1_WORDS) * 10'(slot / 3'd3);
    return place;
  endfunction

  // W1 addresses are carried as offsets into the top quarter, and W0 reads as word pairs, so no
  // register holds an address bit that the slot mapping fixes.
  function automatic logic [7:0] w1_offset(input logic [2:0] slot);
    return 8'(W1_BASE - W1_TOP) + 8'(W1_WORDS) * 8'(slot / 3'd3);
  endfunction

  if (W1_BASE < W1_TOP || W1_BASE + W1_WORDS * (W1_LINES / 3 - 1) + 127 >= W1_TOP + 256 || W0_WORDS % 2 != 0)
    $error("efw_align: the slot mapping does not fit the address split");

  // Octal digit sums, because 8 = 1 mod 7.
  function automatic logic [2:0] mod7(input logic [9:0] value);
    logic [4:0] sum1;
    logic [3:0] sum2;
    logic [2:0] sum3;
    sum1 = 5'(value[2:0]) + 5'(value[5:3]) + 5'(value[8:6]) + 5'(value[9]);
    sum2 = 4'(sum1[2:0]) + 4'(sum1[4:3]);
    sum3 = sum2[2:0] + 3'(sum2[3]);
    return (sum3 == 3'd7) ? 3'd0 : sum3;
  endfunction

  // Base-4 digit sums, because 4 = 1 mod 3.
  function automatic logic [1:0] mod3(input logic [7:0] value);
    logic [3:0] sum1;
    logic [2:0] sum2;
    logic [1:0] sum3;
    sum1 = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    sum2 = 3'(sum1[1:0]) + 3'(sum1[3:2]);
    sum3 = sum2[1:0] + 2'(sum2[2]);
    return (sum3 == 2'd3) ? 2'd0 : sum3;
  endfunction

  function automatic logic [3:0] mod14(input logic [10:0] row);
    return {mod7(row[10:1]), row[0]};
  endfunction

  function automatic logic [2:0] mod6(input logic [9:0] row);
    return {mod3(row[8:1]), row[0]};
  endfunction

  logic [10:0] w1_lines;
  logic [3:0]  phase;
  logic [6:0]  group;

  assign w1_lines = cfg_lines >> 1;
  assign phase = pos_col[3:0];
  assign group = pos_col[10:4];

  // W0 PACKING
  logic [6:0][7:0] w0_pack;
  logic [63:0]     w0_word;
  place_t          w0_word_place;
  logic [9:0]      w0_word_address;
  logic            w0_word_pending;
  logic            w0_word_done;
  logic            w0_issue;

  assign w0_word_done = w0_valid && (w0_col[2:0] == 3'd7) && (w0_row < cfg_lines);
  assign w0_issue = w0_word_pending && ((phase == PHASE_W0_WRITE_A) || (phase == PHASE_W0_WRITE_B));

  for (genvar lane = 0; lane < 7; lane++) begin : g_w0_lane
    always_ff @(posedge clk) begin
      if (w0_valid && (w0_col[2:0] == 3'(lane)))
        w0_pack[lane] <= w0_weight;
    end
  end

  place_t w0_done_place;

  assign w0_done_place = w0_place(mod14(w0_row));

  always_ff @(posedge clk) begin
    if (w0_word_done) begin
      w0_word <= {w0_weight, w0_pack};
      w0_word_place <= w0_done_place;
      w0_word_address <= w0_done_place.base + 10'(w0_col[10:3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      w0_word_pending <= 1'b0;
    else if (frame_start)
      w0_word_pending <= 1'b0;
    else if (w0_word_done)
      w0_word_pending <= 1'b1;
    else if (w0_issue)
      w0_word_pending <= 1'b0;
  end

  // W1 PACKING
  logic [6:0][7:0] w1_pack;
  logic [63:0]     w1_word;
  place_t          w1_word_place;
  logic [7:0]      w1_word_offset;
  logic            w1_word_pending;
  logic            w1_word_done;
  logic            w1_issue;

  assign w1_word_done = w1_valid && (w1_col[2:0] == 3'd7) && (w1_row < w1_lines);
  assign w1_issue = w1_word_pending && (phase == PHASE_W1_WRITE);

  for (genvar lane = 0; lane < 7; lane++) begin : g_w1_lane
    always_ff @(posedge clk) begin
      if (w1_valid && (w1_col[2:0] == 3'(lane)))
        w1_pack[lane] <= w1_weight;
    end
  end

  place_t w1_done_place;

  assign w1_done_place = w1_place(mod6(w1_row[9:0]));

  always_ff @(posedge clk) begin
    if (w1_word_done) begin
      w1_word <= {w1_weight, w1_pack};
      w1_word_place <= w1_done_place;
      w1_word_offset <= w1_offset(mod6(w1_row[9:0])) + 8'(w1_col[9:3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      w1_word_pending <= 1'b0;
    else if (frame_start)
      w1_word_pending <= 1'b0;
    else if (w1_word_done)
      w1_word_pending <= 1'b1;
    else if (w1_issue)
      w1_word_pending <= 1'b0;
  end

  // READ TARGET
  // The reads of one column group fetch the words that the next group of positions outputs,
  // which is output row pos_row - 14 and word group pos_col[10:4].
  logic        target_valid;
  logic [10:0] target_row;
  logic [6:0]  target_group;
  logic        target_clamp;
  logic [3:0]  target_w0_slot;
  logic [2:0]  target_w1_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      target_valid <= 1'b0;
    else if (frame_start)
      target_valid <= 1'b0;
    else if (phase == 4'd0)
      target_valid <= (pos_row >= 11'(OUT_ROW_LAG)) && (pos_row < cfg_lines + 11'(OUT_ROW_LAG));
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      target_row <= pos_row - 11'(OUT_ROW_LAG);
      target_group <= group;
      target_clamp <= (pos_row == cfg_lines + 11'(OUT_ROW_LAG - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd1) begin
      target_w0_slot <= mod14(target_row);
      target_w1_slot <= mod6(target_row[10:1]);
    end
  end

  // Row i1 is i0 + 1 for odd output rows, except on the last row.
  logic [2:0] target_w1_slot_next;

  always_comb begin
    target_w1_slot_next = target_w1_slot;
    if (target_row[0] && !target_clamp)
      target_w1_slot_next = (target_w1_slot == 3'(W1_LINES - 1)) ? 3'd0 : target_w1_slot + 3'd1;
  end

  // The read places and addresses are registered ahead of the reads, so the
  // request mux only selects; the reads come at phases 4 and later.
  place_t     target_w0_place;
  logic [8:0] target_w0_pair;
  place_t     target_w1_place_0;
  logic [7:0] target_w1_offset_0;
  place_t     target_w1_place_1;
  logic [7:0] target_w1_offset_1;

  place_t w0_read_place;
  place_t w1_read_place_0;
  place_t w1_read_place_1;

  assign w0_read_place = w0_place(target_w0_slot);
  assign w1_read_place_0 = w1_place(target_w1_slot);
  assign w1_read_place_1 = w1_place(target_w1_slot_next);

  always_ff @(posedge clk) begin
    if (phase == 4'd2) begin
      target_w0_place <= w0_read_place;
      target_w0_pair <= w0_read_place.base[9:1] + 9'(target_group);
      target_w1_place_0 <= w1_read_place_0;
      target_w1_offset_0 <= w1_offset(target_w1_slot) + 8'(target_group);
      target_w1_place_1 <= w1_read_place_1;
      target_w1_offset_1 <= w1_offset(target_w1_slot_next) + 8'(target_group);
    end
  end

  // REQUEST
  logic       request_read;
  logic       request_write;
  place_t     request_place;
  logic [9:0] request_address;
  read_kind_t request_kind;

  always_comb begin
    request_read = 1'b0;
    request_write = 1'b0;
    request_place = w0_word_place;
    request_address = w0_word_address;
    request_kind = READ_W0_A;
    case (phase)
      PHASE_W0_WRITE_A, PHASE_W0_WRITE_B: begin
        request_write = w0_word_pending;
      end
      PHASE_W1_WRITE: begin
        request_write = w1_word_pending;
        request_place = w1_word_place;
        request_address = {W1_QUARTER, w1_word_offset};
      end
      PHASE_W0_READ_A: begin
        request_read = target_valid;
        request_place = target_w0_place;
        request_address = {target_w0_pair, 1'b0};
      end
      PHASE_W0_READ_B: begin
        request_read = target_valid;
        request_place = target_w0_place;
        request_address = {target_w0_pair, 1'b1};
        request_kind = READ_W0_B;
      end
      PHASE_W1_READ_0: begin
        request_read = target_valid;
        request_place = target_w1_place_0;
        request_address = {W1_QUARTER, target_w1_offset_0};
        request_kind = READ_W1_0;
      end
      PHASE_W1_READ_1: begin
        request_read = target_valid;
        request_place = target_w1_place_1;
        request_address = {W1_QUARTER, target_w1_offset_1};
        request_kind = READ_W1_1;
      end
      default: ;
    endcase
  end

  // SRAM PORTS
  logic [2:0]  sram_read;
  logic [2:0]  sram_write;
  logic [9:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [2:0][63:0] sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= '0;
      sram_write <= '0;
    end else begin
      sram_read <= '0;
      sram_write <= '0;
      if (!frame_start) begin
        sram_read[request_place.sram] <= request_read;
        sram_write[request_place.sram] <= request_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_read || request_write)
      sram_address <= request_address;
  end

  always_ff @(posedge clk) begin
    if (request_write)
      sram_write_data <= (phase == PHASE_W1_WRITE) ? w1_word : w0_word;
  end

  for (genvar index = 0; index < 3; index++) begin : g_sram
    efw_sram u_al (
      .clk_mem    (clk_mem),
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .read       (sram_read[index]),
      .write      (sram_write[index]),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[index])
    );
  end

  // READ RETURN
  // The tag follows each read through the SRAM access and the capture flops.
  typedef struct packed {
    logic       valid;
    read_kind_t kind;
    logic [1:0] sram;
  } read_tag_t;

  read_tag_t [2:0] read_tag;
  logic [63:0]     read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
    end else begin
      read_tag[0].valid <= request_read && !frame_start;
      read_tag[0].kind <= request_kind;
      read_tag[0].sram <= request_place.sram;
      read_tag[2:1] <= read_tag[1:0];
    end
  end

  assign read_word = sram_read_data[read_tag[2].sram];

  // WORD REGISTERS
  logic [63:0]     w0_low;       // columns 16m .. 16m+7
  logic [63:0]     w0_high;      // columns 16m+8 .. 16m+15
  logic [63:0]     w1_top;       // row i0, word m, then word m+1 from phase 9
  logic [63:0]     w1_bottom;    // row i1, word m, then word m+1 from phase 13
  logic [2:0][7:0] w1_top_hold;
  logic [2:0][7:0] w1_bottom_hold;

  always_ff @(posedge clk) begin
    if (read_tag[2].valid && (read_tag[2].kind == READ_W0_A))
      w0_low <= read_word;
  end

  always_ff @(posedge clk) begin
    if (read_tag[2].valid && (read_tag[2].kind == READ_W0_B))
      w0_high <= read_word;
  end

  always_ff @(posedge clk) begin
    if (read_tag[2].valid && (read_tag[2].kind == READ_W1_0))
      w1_top <= read_word;
  end

  always_ff @(posedge clk) begin
    if (read_tag[2].valid && (read_tag[2].kind == READ_W1_1))
      w1_bottom <= read_word;
  end

  // Keep bytes 5 to 7 of the old words, because the new words arrive before the last
  // three columns of the old ones have been output.
  always_ff @(posedge clk) begin
    if (phase == PHASE_HOLD) begin
      w1_top_hold <= w1_top[63:40];
      w1_bottom_hold <= w1_bottom[63:40];
    end
  end

  // OUTPUT SELECT
  logic       in_range;
  logic [10:0] out_row_base;
  logic [2:0] near_byte;
  logic [3:0] far_byte;
  logic [7:0] w0_select;

  assign out_row_base = (group == 7'd0) ? pos_row - 11'd1 : pos_row;
  assign in_range = (out_row_base >= 11'(OUT_ROW_LAG)) && (out_row_base < cfg_lines + 11'(OUT_ROW_LAG));

  assign near_byte = phase[3:1];
  assign far_byte = (phase == 4'd15 && group == 7'd0) ? 4'd7 : 4'(near_byte) + 4'(phase[0]);
  assign w0_select = phase[3] ? w0_high[8 * phase[2:0] +: 8] : w0_low[8 * phase[2:0] +: 8];

  function automatic logic [7:0] w1_byte(input logic [63:0] word, input logic [2:0][7:0] hold,
                                         input logic [3:0] byte_index, input logic late);
    if (byte_index[3])
      return word[7:0];
    if (late && byte_index >= 4'd5)
      return hold[byte_index - 4'd5];
    return word[8 * byte_index[2:0] +: 8];
  endfunction

  always_ff @(posedge clk) begin
    if (in_range) begin
      rd_w0 <= w0_select;
      rd_w1[0] <= w1_byte(w1_top, w1_top_hold, 4'(near_byte), phase >= 4'd10);
      rd_w1[1] <= w1_byte(w1_top, w1_top_hold, far_byte, phase >= 4'd10);
      rd_w1[2] <= w1_byte(w1_bottom, w1_bottom_hold, 4'(near_byte), phase >= 4'd10);
      rd_w1[3] <= w1_byte(w1_bottom, w1_bottom_hold, far_byte, phase >= 4'd10);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(w0_word_done && w0_word_pending && !w0_issue && !frame_start));
    assert (!(w1_word_done && w1_word_pending && !w1_issue && !frame_start));
  end

endmodule
