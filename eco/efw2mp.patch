--- a/rtl/efw_align.sv
+++ b/rtl/efw_align.sv
@@ -22,13 +22,15 @@
   output logic [3:0][7:0]   rd_w1
 );
 
-  localparam int W1_LINES = 6;
-  localparam int W0_WORDS = LINE_WIDTH / 8;
-  localparam int W1_WORDS = LINE_WIDTH / 16;
-  localparam int W1_BASE  = 5 * W0_WORDS;
-  localparam int W1_TOP   = 768;           // W1 slots lie in the top quarter of each SRAM
+  localparam int W1_LINES     = 6;
+  localparam int W0_WORDS     = LINE_WIDTH / 8;
+  localparam int W1_WORDS     = LINE_WIDTH / 16;
+  localparam int W1_BASE      = 7 * W0_WORDS;
+  localparam int ADDRESS_BITS = $clog2(W1_BASE + W1_LINES / 2 * W1_WORDS);
+  localparam int OFFSET_BITS  = ADDRESS_BITS - 2;
+  localparam int W1_TOP       = 3 << OFFSET_BITS;   // W1 slots lie in the top quarter of each SRAM
 
-  localparam logic [1:0] W1_QUARTER = 2'(W1_TOP / 256);
+  localparam logic [1:0] W1_QUARTER = 2'(W1_TOP >> OFFSET_BITS);
 
   // Access phases by pos_col[3:0]. A read lands in its register three advances after its phase.
   localparam logic [3:0] PHASE_W0_WRITE_A = 4'd0;
@@ -48,33 +50,34 @@
   } read_kind_t;
 
   typedef struct packed {
-    logic [1:0] sram;
-    logic [9:0] base;
+    logic                    sram;
+    logic [ADDRESS_BITS-1:0] base;
   } place_t;
 
   // SLOT MAPPING
-  // W0 line slot s starts at word 160 (s div 3) of SRAM s mod 3, W1 slot t at word 800 + 80 (t div 3).
+  // W0 line slot s starts at word W0_WORDS (s div 2) of SRAM s mod 2, W1 slot t at word
+  // W1_BASE + W1_WORDS (t div 2).
   function automatic place_t w0_place(input logic [3:0] slot);
     place_t place;
-    place.sram = 2'(slot % 4'd3);
-    place.base = 10'(W0_WORDS) * 10'(slot / 4'd3);
+    place.sram = 1'(slot % 4'd2);
+    place.base = ADDRESS_BITS'(W0_WORDS) * ADDRESS_BITS'(slot / 4'd2);
     return place;
   endfunction
 
   function automatic place_t w1_place(input logic [2:0] slot);
     place_t place;
-    place.sram = 2'(slot % 3'd3);
-    place.base = 10'(W1_BASE) + 10'(W1_WORDS) * 10'(slot / 3'd3);
+    place.sram = 1'(slot % 3'd2);
+    place.base = ADDRESS_BITS'(W1_BASE) + ADDRESS_BITS'(W1_WORDS) * ADDRESS_BITS'(slot / 3'd2);
     return place;
   endfunction
 
   // W1 addresses are carried as offsets into the top quarter, and W0 reads as word pairs, so no
   // register holds an address bit that the slot mapping fixes.
-  function automatic logic [7:0] w1_offset(input logic [2:0] slot);
-    return 8'(W1_BASE - W1_TOP) + 8'(W1_WORDS) * 8'(slot / 3'd3);
+  function automatic logic [OFFSET_BITS-1:0] w1_offset(input logic [2:0] slot);
+    return OFFSET_BITS'(W1_BASE - W1_TOP) + OFFSET_BITS'(W1_WORDS) * OFFSET_BITS'(slot / 3'd2);
   endfunction
 
-  if (W1_BASE < W1_TOP || W1_BASE + W1_WORDS * (W1_LINES / 3 - 1) + 127 >= W1_TOP + 256 || W0_WORDS % 2 != 0)
+  if (W1_BASE < W1_TOP || W1_BASE + W1_WORDS * (W1_LINES / 2 - 1) + 127 >= W1_TOP + (1 << OFFSET_BITS) || W0_WORDS % 2 != 0)
     $error("efw_align: the slot mapping does not fit the address split");
 
   // Octal digit sums, because 8 = 1 mod 7.
@@ -89,11 +92,11 @@
   endfunction
 
   // Base-4 digit sums, because 4 = 1 mod 3.
-  function automatic logic [1:0] mod3(input logic [7:0] value);
+  function automatic logic [1:0] mod3(input logic [8:0] value);
     logic [3:0] sum1;
     logic [2:0] sum2;
     logic [1:0] sum3;
-    sum1 = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
+    sum1 = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
     sum2 = 3'(sum1[1:0]) + 3'(sum1[3:2]);
     sum3 = sum2[1:0] + 2'(sum2[2]);
     return (sum3 == 2'd3) ? 2'd0 : sum3;
@@ -104,7 +107,7 @@
   endfunction
 
   function automatic logic [2:0] mod6(input logic [9:0] row);
-    return {mod3(row[8:1]), row[0]};
+    return {mod3(row[9:1]), row[0]};
   endfunction
 
   logic [10:0] w1_lines;
@@ -116,13 +119,13 @@
   assign group = pos_col[10:4];
 
   // W0 PACKING
-  logic [6:0][7:0] w0_pack;
-  logic [63:0]     w0_word;
-  place_t          w0_word_place;
-  logic [9:0]      w0_word_address;
-  logic            w0_word_pending;
-  logic            w0_word_done;
-  logic            w0_issue;
+  logic [6:0][7:0]         w0_pack;
+  logic [63:0]             w0_word;
+  place_t                  w0_word_place;
+  logic [ADDRESS_BITS-1:0] w0_word_address;
+  logic                    w0_word_pending;
+  logic                    w0_word_done;
+  logic                    w0_issue;
 
   assign w0_word_done = w0_valid && (w0_col[2:0] == 3'd7) && (w0_row < cfg_lines);
   assign w0_issue = w0_word_pending && ((phase == PHASE_W0_WRITE_A) || (phase == PHASE_W0_WRITE_B));
@@ -142,7 +145,7 @@
     if (w0_word_done) begin
       w0_word <= {w0_weight, w0_pack};
       w0_word_place <= w0_done_place;
-      w0_word_address <= w0_done_place.base + 10'(w0_col[10:3]);
+      w0_word_address <= w0_done_place.base + ADDRESS_BITS'(w0_col[10:3]);
     end
   end
 
@@ -158,13 +161,13 @@
   end
 
   // W1 PACKING
-  logic [6:0][7:0] w1_pack;
-  logic [63:0]     w1_word;
-  place_t          w1_word_place;
-  logic [7:0]      w1_word_offset;
-  logic            w1_word_pending;
-  logic            w1_word_done;
-  logic            w1_issue;
+  logic [6:0][7:0]        w1_pack;
+  logic [63:0]            w1_word;
+  place_t                 w1_word_place;
+  logic [OFFSET_BITS-1:0] w1_word_offset;
+  logic                   w1_word_pending;
+  logic                   w1_word_done;
+  logic                   w1_issue;
 
   assign w1_word_done = w1_valid && (w1_col[2:0] == 3'd7) && (w1_row < w1_lines);
   assign w1_issue = w1_word_pending && (phase == PHASE_W1_WRITE);
@@ -184,7 +187,7 @@
     if (w1_word_done) begin
       w1_word <= {w1_weight, w1_pack};
       w1_word_place <= w1_done_place;
-      w1_word_offset <= w1_offset(mod6(w1_row[9:0])) + 8'(w1_col[9:3]);
+      w1_word_offset <= w1_offset(mod6(w1_row[9:0])) + OFFSET_BITS'(w1_col[9:3]);
     end
   end
 
@@ -244,12 +247,12 @@
 
   // The read places and addresses are registered ahead of the reads, so the
   // request mux only selects; the reads come at phases 4 and later.
-  place_t     target_w0_place;
-  logic [8:0] target_w0_pair;
-  place_t     target_w1_place_0;
-  logic [7:0] target_w1_offset_0;
-  place_t     target_w1_place_1;
-  logic [7:0] target_w1_offset_1;
+  place_t                  target_w0_place;
+  logic [ADDRESS_BITS-2:0] target_w0_pair;
+  place_t                  target_w1_place_0;
+  logic [OFFSET_BITS-1:0]  target_w1_offset_0;
+  place_t                  target_w1_place_1;
+  logic [OFFSET_BITS-1:0]  target_w1_offset_1;
 
   place_t w0_read_place;
   place_t w1_read_place_0;
@@ -262,20 +265,20 @@
   always_ff @(posedge clk) begin
     if (phase == 4'd2) begin
       target_w0_place <= w0_read_place;
-      target_w0_pair <= w0_read_place.base[9:1] + 9'(target_group);
+      target_w0_pair <= w0_read_place.base[ADDRESS_BITS-1:1] + (ADDRESS_BITS - 1)'(target_group);
       target_w1_place_0 <= w1_read_place_0;
-      target_w1_offset_0 <= w1_offset(target_w1_slot) + 8'(target_group);
+      target_w1_offset_0 <= w1_offset(target_w1_slot) + OFFSET_BITS'(target_group);
       target_w1_place_1 <= w1_read_place_1;
-      target_w1_offset_1 <= w1_offset(target_w1_slot_next) + 8'(target_group);
+      target_w1_offset_1 <= w1_offset(target_w1_slot_next) + OFFSET_BITS'(target_group);
     end
   end
 
   // REQUEST
-  logic       request_read;
-  logic       request_write;
-  place_t     request_place;
-  logic [9:0] request_address;
-  read_kind_t request_kind;
+  logic                    request_read;
+  logic                    request_write;
+  place_t                  request_place;
+  logic [ADDRESS_BITS-1:0] request_address;
+  read_kind_t              request_kind;
 
   always_comb begin
     request_read = 1'b0;
@@ -320,11 +323,11 @@
   end
 
   // SRAM PORTS
-  logic [2:0]  sram_read;
-  logic [2:0]  sram_write;
-  logic [9:0]  sram_address;
-  logic [63:0] sram_write_data;
-  logic [2:0][63:0] sram_read_data;
+  logic [1:0]              sram_read;
+  logic [1:0]              sram_write;
+  logic [ADDRESS_BITS-1:0] sram_address;
+  logic [63:0]             sram_write_data;
+  logic [1:0][63:0]        sram_read_data;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -350,8 +353,11 @@
       sram_write_data <= (phase == PHASE_W1_WRITE) ? w1_word : w0_word;
   end
 
-  for (genvar index = 0; index < 3; index++) begin : g_sram
-    efw_sram u_al (
+  for (genvar index = 0; index < 2; index++) begin : g_sram
+    efw_sram #(
+      .MACRO        ("RM_IHPSG13_1P_2048x64_c2_bm_bist"),
+      .ADDRESS_BITS (ADDRESS_BITS)
+    ) u_al (
       .clk_mem    (clk_mem),
       .clk        (clk),
       .rst_n      (rst_n),
@@ -369,7 +375,7 @@
   typedef struct packed {
     logic       valid;
     read_kind_t kind;
-    logic [1:0] sram;
+    logic       sram;
   } read_tag_t;
 
   read_tag_t [2:0] read_tag;
@@ -462,6 +468,13 @@
   always_ff @(posedge clk) begin
     assert (!(w0_word_done && w0_word_pending && !w0_issue && !frame_start));
     assert (!(w1_word_done && w1_word_pending && !w1_issue && !frame_start));
+    assert (!((request_read || request_write) && phase[0]));
+  end
+
+  // Each SRAM sees at most one access in two advances, also where a frame start cuts the phases.
+  always_ff @(posedge clk) begin
+    if (rst_n)
+      assert (!(|((sram_read | sram_write) & $past(sram_read | sram_write))));
   end
 
 endmodule
--- a/rtl/efw_decimate.sv
+++ b/rtl/efw_decimate.sv
@@ -1,6 +1,6 @@
 // Binomial 5x5 filter of a column stream, kept at even rows and columns.
 module efw_decimate #(
-  parameter int WIDTH = 1280                    // width of the input level
+  parameter int WIDTH = efw_pkg::LINE_WIDTH     // width of the input level
 ) (
   input  logic             clk,
   input  logic             rst_n,
--- a/rtl/efw_linebuf1.sv
+++ b/rtl/efw_linebuf1.sv
@@ -1,5 +1,7 @@
 // Level-1 line buffer holding four lines in two SRAMs and forming a 5-row column per pixel.
-module efw_linebuf1 (
+module efw_linebuf1
+  import efw_pkg::*;
+(
   input  logic             clk,
   input  logic             clk_mem,
   input  logic             rst_n,
@@ -23,7 +25,7 @@
   // advances, so the three accesses of a word never meet.
 
   localparam logic [2:0]  SOURCE_INPUT = 3'b100;
-  localparam logic [10:0] LAST_COLUMN = 11'd639;
+  localparam logic [10:0] LAST_COLUMN = 11'(LINE_WIDTH / 2 - 1);
 
   logic [10:0] level_lines;
   logic [1:0]  last_slot;
--- a/rtl/efw_linebuf2.sv
+++ b/rtl/efw_linebuf2.sv
@@ -50,15 +50,16 @@
   // L2 line s sits at {2'b0s, word} and W2 row l at {1'b1, l mod 3, 1'b0, word}.
   //
   // W2 reads come after the writes. W2 row l is computed while input row
-  // 4l + 10 streams in, and its last word (centre 319, from the level-2 tail
-  // strobe) is written early in row 4l + 11. The first fetch of row l serves
-  // output row 4l - 3 or later, at position (4l + 10, 1268) for word 0 and
-  // (4l + 11, 32w - 12) for word w, about one row after that word was
-  // written. The last fetch is at (4l + 17, 1236), and row l + 3 takes over
-  // the slot in input row 4l + 22.
+  // 4l + 10 streams in, and its last word (centre LINE_WIDTH / 4 - 1, from
+  // the level-2 tail strobe) is written early in row 4l + 11. The first fetch
+  // of row l serves output row 4l - 3 or later, at position
+  // (4l + 10, LINE_WIDTH - 12) for word 0 and (4l + 11, 32w - 12) for word w,
+  // about one row after that word was written. The last fetch is at
+  // (4l + 17, LINE_WIDTH - 44), and row l + 3 takes over the slot in input
+  // row 4l + 22.
 
   localparam logic [1:0]  SOURCE_INPUT = 2'b10;
-  localparam logic [10:0] LAST_COLUMN = 11'd319;
+  localparam logic [10:0] LAST_COLUMN = 11'(LINE_WIDTH / 4 - 1);
   localparam int          READ_AHEAD = 2;                         // select stage runs two positions ahead
   localparam int          READ_LEAD = OUT_COL_LAG - READ_AHEAD;   // column lag seen by the select stage
   localparam logic [4:0]  TURN_PHASE = 5'(READ_LEAD);            // last select before a new W2 word
@@ -66,9 +67,9 @@
   localparam logic [4:0]  FETCH_BOTTOM_PHASE = 5'd21;
   localparam logic [5:0]  LAST_WORD = 6'(LINE_WIDTH / 32 - 1);
 
-  function automatic logic [1:0] mod3(input logic [7:0] value);
+  function automatic logic [1:0] mod3(input logic [8:0] value);
     logic [3:0] digit_sum;
-    digit_sum = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
+    digit_sum = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
     return 2'(digit_sum % 4'd3);
   endfunction
 
@@ -230,7 +231,7 @@
 
   always_ff @(posedge clk) begin
     if (word_done) begin
-      w2_address <= {1'b1, mod3(nw_row[7:0]), 1'b0, nw_col[8:3]};
+      w2_address <= {1'b1, mod3(nw_row[8:0]), 1'b0, nw_col[8:3]};
     end
   end
 
@@ -243,7 +244,7 @@
   logic [11:0] fetch_row;           // output row of the target, may be negative
   logic [5:0]  fetch_word;
   logic        fetch_ok;
-  logic [7:0]  top_row;
+  logic [8:0]  top_row;
   logic        top_step;
   logic [1:0]  top_slot;
   logic [1:0]  bottom_slot;
@@ -265,8 +266,8 @@
     fetch_word <= fetch_wrap ? 6'd0 : position_col[10:5] + 6'd1;
   end
 
-  assign top_row = fetch_row[9:2];
-  assign top_step = (fetch_row[1:0] != 2'd0) && ({1'b0, top_row} + 9'd1 < level_lines);
+  assign top_row = fetch_row[10:2];
+  assign top_step = (fetch_row[1:0] != 2'd0) && ({1'b0, top_row} + 10'd1 < {1'b0, level_lines});
   assign top_slot = mod3(top_row);
 
   always_comb begin
--- a/rtl/efw_pkg.sv
+++ b/rtl/efw_pkg.sv
@@ -1,7 +1,7 @@
 // Shared sizes of the weight generator.
 package efw_pkg;
 
-  localparam int LINE_WIDTH  = 1280;
+  localparam int LINE_WIDTH  = 1920;
   localparam int FLUSH_ROWS  = 15;
   localparam int OUT_ROW_LAG = 14;
   localparam int OUT_COL_LAG = 16;
@@ -9,7 +9,7 @@
   localparam int SCAN_CHAINS = 12;
 
   localparam int LINES_MIN = 8;
-  localparam int LINES_MAX = 1024;
-  localparam int LINES_RESET = 960;
+  localparam int LINES_MAX = 1088;
+  localparam int LINES_RESET = 1080;
 
 endpackage
--- a/rtl/efw_recombine.sv
+++ b/rtl/efw_recombine.sv
@@ -34,7 +34,7 @@
 
   logic [STAGES-1:0] valid;
   logic [STAGES-1:0] user;      // output pixel (0, 0)
-  logic [STAGES-1:0] last;      // output column 1279
+  logic [STAGES-1:0] last;      // last output column
 
   // STAGE 0: OUTPUT POSITION
   logic [10:0] row_base;
--- a/rtl/efw_regs.sv
+++ b/rtl/efw_regs.sv
@@ -42,7 +42,7 @@
   output logic         reload_pending
 );
 
-  localparam logic [31:0] BLOCK_ID    = 32'h4546_5703;
+  localparam logic [31:0] BLOCK_ID    = 32'h4546_5704;
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
--- a/rtl/efw_sram.sv
+++ b/rtl/efw_sram.sv
@@ -1,39 +1,66 @@
-// Single-port 1024x64 SRAM with its read capture register.
-module efw_sram (
-  input  logic        clk_mem,
-  input  logic        clk,
-  input  logic        rst_n,
-  input  logic        test_mode,
-  input  logic        read,
-  input  logic        write,
-  input  logic [9:0]  address,
-  input  logic [63:0] write_data,
-  output logic [63:0] read_data
+// Single-port SRAM (1024x64 or 2048x64) with its read capture register.
+module efw_sram #(
+  parameter string MACRO        = "RM_IHPSG13_1P_1024x64_c2_bm_bist",
+  parameter int    ADDRESS_BITS = 10
+) (
+  input  logic                    clk_mem,
+  input  logic                    clk,
+  input  logic                    rst_n,
+  input  logic                    test_mode,
+  input  logic                    read,
+  input  logic                    write,
+  input  logic [ADDRESS_BITS-1:0] address,
+  input  logic [63:0]             write_data,
+  output logic [63:0]             read_data
 );
 
   logic [63:0] macro_dout;
   logic        read_pending;
 
   // MACRO
-  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
-    .A_CLK       (clk_mem),
-    .A_MEN       ((read | write) & ~test_mode),
-    .A_WEN       (write),
-    .A_REN       (read),
-    .A_ADDR      (address),
-    .A_DIN       (write_data),
-    .A_DLY       (1'b1),
-    .A_DOUT      (macro_dout),
-    .A_BM        ({64{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (10'd0),
-    .A_BIST_DIN  (64'd0),
-    .A_BIST_BM   (64'd0)
-  );
+  if (MACRO == "RM_IHPSG13_1P_2048x64_c2_bm_bist" && ADDRESS_BITS == 11) begin : g_2048x64
+    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
+      .A_CLK       (clk_mem),
+      .A_MEN       ((read | write) & ~test_mode),
+      .A_WEN       (write),
+      .A_REN       (read),
+      .A_ADDR      (address),
+      .A_DIN       (write_data),
+      .A_DLY       (1'b1),
+      .A_DOUT      (macro_dout),
+      .A_BM        ({64{1'b1}}),
+      .A_BIST_CLK  (1'b0),
+      .A_BIST_EN   (1'b0),
+      .A_BIST_MEN  (1'b0),
+      .A_BIST_WEN  (1'b0),
+      .A_BIST_REN  (1'b0),
+      .A_BIST_ADDR (11'd0),
+      .A_BIST_DIN  (64'd0),
+      .A_BIST_BM   (64'd0)
+    );
+  end else if (MACRO == "RM_IHPSG13_1P_1024x64_c2_bm_bist" && ADDRESS_BITS == 10) begin : g_1024x64
+    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+      .A_CLK       (clk_mem),
+      .A_MEN       ((read | write) & ~test_mode),
+      .A_WEN       (write),
+      .A_REN       (read),
+      .A_ADDR      (address),
+      .A_DIN       (write_data),
+      .A_DLY       (1'b1),
+      .A_DOUT      (macro_dout),
+      .A_BM        ({64{1'b1}}),
+      .A_BIST_CLK  (1'b0),
+      .A_BIST_EN   (1'b0),
+      .A_BIST_MEN  (1'b0),
+      .A_BIST_WEN  (1'b0),
+      .A_BIST_REN  (1'b0),
+      .A_BIST_ADDR (10'd0),
+      .A_BIST_DIN  (64'd0),
+      .A_BIST_BM   (64'd0)
+    );
+  end else begin : g_no_macro
+    $error("efw_sram: no macro %s with %0d address bits", MACRO, ADDRESS_BITS);
+  end
 
   // READ CAPTURE
   always_ff @(posedge clk or negedge rst_n) begin
@@ -43,8 +70,9 @@
       read_pending <= read;
   end
 
-  // The macro's clock-to-output leaves about 1.4 ns, so A_DOUT must reach
-  // these flops directly. The load enable becomes a clock gate, not a mux.
+  // The 1024x64's clock-to-output leaves about 1.4 ns and the 2048x64's about
+  // 1.7 ns less, so A_DOUT must reach these flops directly. The load enable
+  // becomes a clock gate, not a mux.
   always_ff @(posedge clk) begin
     if (read_pending)
       read_data <= macro_dout;
--- a/rtl/efw_weight.sv
+++ b/rtl/efw_weight.sv
@@ -1,6 +1,6 @@
 // Contrast, saturation and well-exposedness weights of both exposures.
 module efw_weight #(
-  parameter int WIDTH = 1280                    // width of the level
+  parameter int WIDTH = efw_pkg::LINE_WIDTH     // width of the level
 ) (
   input  logic             clk,
   input  logic             rst_n,
