--- a/rtl/cluster_seq.sv
+++ b/rtl/cluster_seq.sv
@@ -735,7 +735,7 @@
         .entry_cost   (partner_read_data[21:0]),
         .entry_live   (scan_entry_live),
         .minimum_cost (minimum_cost),
-        .later_wins   (1'b0),
+        .later_wins   (1'b1),  // equal costs go to the later entry
         .take         (take)
     );
 
