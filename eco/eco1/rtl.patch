--- a/rtl/carrier/deskew_fifo.v
+++ b/rtl/carrier/deskew_fifo.v
@@ -155,6 +155,22 @@
         end
     end
 
+    // LLR range of the decoder
+    // The decoder reads each LLR as sign and magnitude, which has no code
+    // for -16, so 10000 is written as 10001. Lane 7 carries only b3 of
+    // 256-QAM, which never scales below -8, and passes unchanged.
+    wire [47:0] write_entry;
+
+    genvar lane;
+    generate
+        for (lane = 0; lane < 7; lane = lane + 1) begin : g_llr_range
+            assign write_entry[5 * lane] = entry[5 * lane] | (entry[5 * lane + 4] & ~entry[5 * lane + 3] & ~entry[5 * lane + 2] & ~entry[5 * lane + 1]);
+            assign write_entry[5 * lane + 4 : 5 * lane + 1] = entry[5 * lane + 4 : 5 * lane + 1];
+        end
+    endgenerate
+
+    assign write_entry[47:35] = entry[47:35];
+
     // Write data, held at the macro until the write
     clock_gate u_write_gate0 (
         .clk         (clk),
@@ -174,14 +190,14 @@
         if (!rst_n)
             write_data0 <= 48'd0;
         else
-            write_data0 <= entry;
+            write_data0 <= write_entry;
     end
 
     always @(posedge write_clock1 or negedge rst_n) begin
         if (!rst_n)
             write_data1 <= 48'd0;
         else
-            write_data1 <= entry;
+            write_data1 <= write_entry;
     end
 
     // A symbol accepted in an even cycle waits one cycle for its write slot
