--- a/rtl/rxfec_registers.sv
+++ b/rtl/rxfec_registers.sv
@@ -29,7 +29,7 @@
   input  logic [31:0] bat_read_data
 );
 
-  localparam logic [15:0] BLOCK_ID = 16'h52F0;
+  localparam logic [15:0] BLOCK_ID = 16'h52F1;
 
   typedef enum logic [2:0] {
     STATE_IDLE,
@@ -51,6 +51,9 @@
   logic [15:0] drops;
   logic [7:0]  last_status;
   logic [15:0] read_value;
+  logic        fails_event;
+  logic        fails_clear;
+  logic        drops_clear;
 
   // Synchronize the ring request
   rxfec_sync u_request_sync (
@@ -134,7 +137,13 @@
     end
   end
 
+  // Clear a saturating counter on any write to it
+  assign fails_event = decoder_done && !decoder_status[7];
+  assign fails_clear = state == STATE_EXECUTE && write && address == 16'h0005;
+  assign drops_clear = state == STATE_EXECUTE && write && address == 16'h0006;
+
   // Count decoded, failed and dropped blocks
+  // FAILS and DROPS stop at 65,535. An event in the cycle of a clearing write is counted.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       blocks <= '0;
@@ -145,11 +154,15 @@
       if (decoder_done) begin
         blocks <= blocks + 16'd1;
         last_status <= decoder_status;
-        if (!decoder_status[7]) begin
-          fails <= fails + 16'd1;
-        end
       end
-      if (drop_pulse) begin
+      if (fails_clear) begin
+        fails <= {15'd0, fails_event};
+      end else if (fails_event && fails != 16'hFFFF) begin
+        fails <= fails + 16'd1;
+      end
+      if (drops_clear) begin
+        drops <= {15'd0, drop_pulse};
+      end else if (drop_pulse && drops != 16'hFFFF) begin
         drops <= drops + 16'd1;
       end
     end
--- a/rtl/rxfec_ring_node.sv
+++ b/rtl/rxfec_ring_node.sv
@@ -21,7 +21,7 @@
   input  logic [15:0] access_read_data
 );
 
-  localparam logic [5:0] NODE_ID = 6'h11;
+  localparam logic [5:0] NODE_ID = 6'h16;
 
   typedef enum logic [1:0] {
     FLIT_HEADER,
