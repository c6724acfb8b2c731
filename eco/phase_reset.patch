diff --git a/rtl/combiner/combiner_unwrap.sv b/rtl/combiner/combiner_unwrap.sv
index 8c86a01..0a7cadb 100644
--- a/rtl/combiner/combiner_unwrap.sv
+++ b/rtl/combiner/combiner_unwrap.sv
@@ -59,8 +59,14 @@ module combiner_unwrap #(
         .gated_clk (output_clk)
     );
 
-    always_ff @(posedge output_clk) begin
-        phase_data <= {channel, gauge, phase_next};
+    // Clear the word with the core reset, so that it reads zero until the
+    // first word after reset
+    always_ff @(posedge output_clk or negedge reset_n) begin
+        if (!reset_n) begin
+            phase_data <= '0;
+        end else begin
+            phase_data <= {channel, gauge, phase_next};
+        end
     end
 
 endmodule
