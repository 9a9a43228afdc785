--- a/rtl/efw_input.sv
+++ b/rtl/efw_input.sv
@@ -187,6 +187,7 @@
   logic [10:0] next_row;
   logic [10:0] next_col;
   logic        last_pixel;
+  logic        col_before_last;   // pos_col == LAST_COLUMN - 1
 
   assign head_start = skid_start[read_pointer];
   assign head_data = skid_data[read_pointer];
@@ -208,8 +209,10 @@
     end
   end
 
-  assign last_pixel = load_pixel & ~head_start & (pos_row == cfg_lines - 11'd1) & (pos_col == LAST_COLUMN - 11'd1);
-  assign flush_end = load_flush & (pos_row == cfg_lines + 11'(FLUSH_ROWS - 1)) & (pos_col == LAST_COLUMN - 11'd1);
+  // The column compare is registered beside pos_col, so that the flush end reaches the ready
+  // flop and the state machine without the counter's fanout and an 11-bit compare.
+  assign last_pixel = load_pixel & ~head_start & (pos_row == cfg_lines - 11'd1) & col_before_last;
+  assign flush_end = load_flush & (pos_row == cfg_lines + 11'(FLUSH_ROWS - 1)) & col_before_last;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -218,6 +221,7 @@
       flush_due <= 1'b0;
       pos_row <= 11'd0;
       pos_col <= 11'd0;
+      col_before_last <= 1'b0;
       pos_in_image <= 1'b0;
     end else begin
       advance <= advance_next;
@@ -229,6 +233,7 @@
       if (advance_next) begin
         pos_row <= next_row;
         pos_col <= next_col;
+        col_before_last <= (next_col == LAST_COLUMN - 11'd1);
         pos_in_image <= (next_row < cfg_lines);
       end
     end
