diff -ruN a/rtl/ot_order_pwt.sv b/rtl/ot_order_pwt.sv
--- a/rtl/ot_order_pwt.sv
+++ b/rtl/ot_order_pwt.sv
@@ -144,7 +144,7 @@
   logic [ENTRIES-1:0] passed;
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
-    assign passed[e] = ~is_completed[e] & search_shared & ~rows_blocked[e] &
+    assign passed[e] = ~is_completed[e] & search_shared &
                        ~|(entry_sector[4*e +: 4] & search_need);
   end
 
