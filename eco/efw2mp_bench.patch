--- a/tb/efw_tb.sv
+++ b/tb/efw_tb.sv
@@ -4,12 +4,13 @@
 module efw_tb;
 
   // SIZES AND TIMES
-  localparam int WIDTH       = 1280;
+  localparam int WIDTH       = 1920;
+  localparam int LINES_MAX   = 1088;
   localparam int CHAINS      = 12;
-  localparam int MAX_BEATS   = 1024 * WIDTH;  // one frame of the largest height
+  localparam int MAX_BEATS   = LINES_MAX * WIDTH;  // one frame of the largest height
   localparam int MAX_FRAMES  = 64;
   localparam int SET_WORDS   = 18;          // FRAME_LINES, GAINS, CURVE0 to CURVE15
-  localparam int BLANKING    = 19216;       // minimum vertical blanking in clocks
+  localparam int BLANKING    = 15 * WIDTH + 16;  // minimum vertical blanking in clocks
   localparam int FLUSH       = 15 * WIDTH;  // flush advances after a frame
   localparam int OUTPUT_LAG  = 14 * WIDTH;  // output (y, x) leaves at position (y + 14, x + D)
   localparam int LAG_SPREAD  = 64;          // D is under 64
@@ -25,8 +26,8 @@
   localparam logic [11:0] ADDR_GAINS  = 12'h010;
   localparam logic [11:0] ADDR_CURVE  = 12'h040;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4546_5703;
-  localparam logic [31:0] LINES_RESET = 32'h0000_03C0;
+  localparam logic [31:0] ID_VALUE    = 32'h4546_5704;
+  localparam logic [31:0] LINES_RESET = 32'h0000_0438;
   localparam logic [31:0] GAINS_RESET = 32'h0055_5556;
   localparam logic [31:0] CURVE_RESET [16] = '{
     32'h170F0700, 32'h372F271F, 32'h574F473F, 32'h776F675F,
@@ -262,7 +263,7 @@
       frame_match[f] = 0;
       frame_out_seen[f] = 0;
       frame_mismatches[f] = 0;
-      if (frame_table[8 * f + 7] != f || frame_cut[f] > 2 || frame_lines[f] < 8 || frame_lines[f] > 1024
+      if (frame_table[8 * f + 7] != f || frame_cut[f] > 2 || frame_lines[f] < 8 || frame_lines[f] > LINES_MAX
           || frame_out_count[f] != frame_lines[f] * WIDTH || frame_sent[f] < 1 || frame_sent[f] > frame_out_count[f]
           || frame_tuser[f] + frame_sent[f] > beat_total || frame_first_out[f] + frame_out_count[f] > MAX_BEATS
           || frame_lead[f] > frame_tuser[f]) begin
