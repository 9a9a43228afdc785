--- a/rtl/efw.sv
+++ b/rtl/efw.sv
@@ -149,11 +149,11 @@
   logic [7:0]   cfg_gain1;
   logic [7:0]   cfg_gain2;
   logic [511:0] cfg_curve;
-  logic [2:0]   status_sticky;
+  logic [3:0]   status_sticky;
   logic         status_busy;
   logic         status_flush;
   logic         clear_toggle;
-  logic [2:0]   clear_mask;
+  logic [3:0]   clear_mask;
   logic         reload_pending;
 
   // INPUT STAGE
--- a/rtl/efw_input.sv
+++ b/rtl/efw_input.sv
@@ -14,7 +14,7 @@
   input  logic        out_room,
   input  logic        out_busy,
   input  logic        clear_toggle,
-  input  logic [2:0]  clear_mask,
+  input  logic [3:0]  clear_mask,
   input  logic        reset_window,
   output logic        advance,
   output logic        frame_start,
@@ -22,7 +22,7 @@
   output logic [10:0] pos_col,
   output logic [31:0] pos_pixel,
   output logic        pos_in_image,
-  output logic [2:0]  status_sticky,
+  output logic [3:0]  status_sticky,
   output logic        status_busy,
   output logic        status_flush,
   output logic        if_enable
@@ -253,16 +253,20 @@
   // STATUS
   logic clear_seen;
   logic clear_pending;
+  logic frame_done;
+
+  // A frame is done on the edge that takes the state machine from its flush back to wait.
+  assign frame_done = (state == STATE_FLUSH) & (state_next == STATE_WAIT);
 
   assign clear_pending = (clear_toggle != clear_seen);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_seen <= 1'b0;
-      status_sticky <= 3'b000;
+      status_sticky <= 4'b0000;
     end else begin
       clear_seen <= clear_toggle;
-      status_sticky <= (status_sticky & ~(clear_pending ? clear_mask : 3'b000)) | {dropped, frame_abort, line_error};
+      status_sticky <= (status_sticky & ~(clear_pending ? clear_mask : 4'b0000)) | {frame_done, dropped, frame_abort, line_error};
     end
   end
 
--- a/rtl/efw_regs.sv
+++ b/rtl/efw_regs.sv
@@ -34,15 +34,15 @@
   output logic [7:0]   cfg_gain2,
   output logic [511:0] cfg_curve,
 
-  input  logic [2:0]   status_sticky,
+  input  logic [3:0]   status_sticky,
   input  logic         status_busy,
   input  logic         status_flush,
   output logic         clear_toggle,
-  output logic [2:0]   clear_mask,
+  output logic [3:0]   clear_mask,
   output logic         reload_pending
 );
 
-  localparam logic [31:0] BLOCK_ID    = 32'h4546_5701;
+  localparam logic [31:0] BLOCK_ID    = 32'h4546_5702;
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -242,10 +242,10 @@
   always_ff @(posedge axil_clk or negedge axil_rst_n) begin
     if (!axil_rst_n) begin
       clear_toggle <= 1'b0;
-      clear_mask <= 3'b000;
+      clear_mask <= 4'b0000;
     end else if (status_write) begin
       clear_toggle <= ~clear_toggle;
-      clear_mask <= write_strobe[0] ? write_data[2:0] : 3'b000;
+      clear_mask <= write_strobe[0] ? write_data[3:0] : 4'b0000;
     end
   end
 
@@ -280,7 +280,7 @@
     case (read_index)
       INDEX_ID:          read_value = BLOCK_ID;
       INDEX_CTRL:        read_value = {31'd0, commit_pending};
-      INDEX_STATUS:      read_value = {22'd0, status_flush, status_busy, 5'd0, status_sticky};
+      INDEX_STATUS:      read_value = {22'd0, status_flush, status_busy, 4'd0, status_sticky};
       INDEX_FRAME_LINES: read_value = {21'd0, live_lines, 2'b00};
       INDEX_GAINS:       read_value = {8'd0, live_gain2, live_gain1, live_gain0};
       default: begin
