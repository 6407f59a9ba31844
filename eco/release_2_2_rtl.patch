--- a/rtl/top/dmac_parser.v
+++ b/rtl/top/dmac_parser.v
@@ -78,6 +78,7 @@
   wire       weight_write;
   wire       threshold_write;
   wire       weight_end;
+  wire       frame_full;
   wire [9:0] beat_index;
   wire [7:0] opcode;
 
@@ -99,6 +100,10 @@
   assign beat_index = beat_start ? 10'd0 : index;
   assign opcode = beat_data[7:0];
 
+  // A data frame ends at its 1,024th beat: later beats up to tlast are
+  // dropped as in the idle mode.
+  assign frame_full = data_pop & (beat_index == 10'd1023);
+
   // PACKET STATE
   always @(posedge clk) begin
     if (core_reset | flush) begin
@@ -118,6 +123,8 @@
         mode <= MODE_IDLE;
     end else if (payload_pop & beat_last) begin
       mode <= MODE_IDLE;
+    end else if (frame_full) begin
+      mode <= MODE_IDLE;
     end
   end
 
