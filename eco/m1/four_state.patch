diff --git a/tests/four_state_tb.sv b/tests/four_state_tb.sv
index da4e523..a60b01a 100644
--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -14,7 +14,7 @@ module four_state_tb;
   localparam int CARRIER_WAIT = 5000;
   localparam int DECODE_WAIT = 40000;
   localparam int MAX_REPORTS = 20;
-  localparam logic [5:0] NODE_ID = 6'h11;
+  localparam logic [5:0] NODE_ID = 6'h16;
 
   logic        core_clk = 1'b0;
   logic        ring_clk = 1'b0;
