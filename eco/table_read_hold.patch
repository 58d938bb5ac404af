--- a/rtl/mme_table_port.v
+++ b/rtl/mme_table_port.v
@@ -233,15 +233,20 @@
     end
 
     // ---------------------------------------------------------------- read select
-    // The capture registers and the table choice hold between table reads,
-    // so the selected word loads in every cycle and is ready with the
-    // acknowledgement at the end of the select state.
+    // The word loads only in the select state and holds until the next
+    // table read. A core reset clears the table choice at once, while the
+    // AXI side sees the reset two s_axi_aclk edges later and may still
+    // answer the acknowledged read with this word.
+    wire select_state = (state == STATE_SELECT);
+
     wire [63:0] selected_read_data = ({64{access_table[0]}} & kernel_captured[63:0])
                                    | ({64{access_table[1]}} & kernel_captured[127:64])
                                    | ({64{access_table[2]}} & {16'd0, gram_capture});
 
     always @(posedge clk) begin
-        table_read_data <= selected_read_data;
+        if (select_state) begin
+            table_read_data <= selected_read_data;
+        end
     end
 
     // ---------------------------------------------------------------- acknowledge
