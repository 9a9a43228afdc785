--- a/rtl/efw.sv
+++ b/rtl/efw.sv
@@ -2,7 +2,7 @@
 module efw
   import efw_pkg::*;
 #(
-  parameter int LEVELS = 2
+  parameter int LEVELS = 3
 ) (
   // CORE CLOCK AND RESET
   input  logic                   clk,
--- a/rtl/efw_regs.sv
+++ b/rtl/efw_regs.sv
@@ -42,7 +42,7 @@
   output logic         reload_pending
 );
 
-  localparam logic [31:0] BLOCK_ID    = 32'h4546_5702;
+  localparam logic [31:0] BLOCK_ID    = 32'h4546_5703;
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
--- a/tb/efw_tb.sv
+++ b/tb/efw_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] ADDR_GAINS  = 12'h010;
   localparam logic [11:0] ADDR_CURVE  = 12'h040;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4546_5702;
+  localparam logic [31:0] ID_VALUE    = 32'h4546_5703;
   localparam logic [31:0] LINES_RESET = 32'h0000_03C0;
   localparam logic [31:0] GAINS_RESET = 32'h0055_5556;
   localparam logic [31:0] CURVE_RESET [16] = '{
