--- a/rtl/bit_pack.sv
+++ b/rtl/bit_pack.sv
@@ -490,11 +490,9 @@
     logic [23:0] pass_latency;
     logic        status_clock;
 
-    // Sticky length-limited flag from bit 38 of the header words, in stream order. Nothing reads it in the
-    // base, so it carries keep for the respin, which routes it to status bit 32.
-    /* verilator lint_off UNUSEDSIGNAL */
+    // Sticky length-limited flag from bit 38 of the header words, in stream order. It is status bit 32, and
+    // only a reset clears it. The keep is left from the base, where nothing read the flag.
     (* keep *) logic limited;
-    /* verilator lint_on UNUSEDSIGNAL */
 
     always_ff @(posedge clk) begin
         if (core_reset) begin
@@ -541,7 +539,7 @@
 
     always_ff @(posedge word_out_clock) begin
         if (merge_status)
-            fifo_data <= {pass_latency, 7'd0, 1'b0, 2'b00, errors, 3'b000, pass_count, ended};
+            fifo_data <= {pass_latency, 7'd0, limited, 2'b00, errors, 3'b000, pass_count, ended};
         else if (merge_end)
             fifo_data <= accumulator;
         else
