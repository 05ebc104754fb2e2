diff -ruN a/rtl/ot_order_pwt.sv b/rtl/ot_order_pwt.sv
--- a/rtl/ot_order_pwt.sv
+++ b/rtl/ot_order_pwt.sv
@@ -144,8 +144,7 @@
   logic [ENTRIES-1:0] passed;
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
-    assign passed[e] = ~is_completed[e] & search_shared & ~rows_blocked[e] &
-                       ~|(entry_sector[4*e +: 4] & search_need);
+    assign passed[e] = ~is_completed[e] & search_shared & ~rows_blocked[e];
   end
 
   assign match = line_match & ~passed;
